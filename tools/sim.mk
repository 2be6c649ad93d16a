# ==============================================================================
# sim.mk : checks that run in poppy
# ==============================================================================

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-eco xcheck-r12 xcheck-r13

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# The scan shift check runs its testbench in poppy, four-state, through this
# hook. Include this file ahead of checks/scan_shift/scan.mk.
SCAN_SIMULATOR := tools/scan_sim.sh

# ------------------------------------------------------------------------------
# Unknown control outputs after reset
# ------------------------------------------------------------------------------
XCHECK_DIR     ?= build/xcheck
XCHECK_THREADS := 4
XCHECK_SOURCES := tools/xcheck.sh checks/xcheck/nhe_xcheck_tb.sv checks/scan_shift/cell_models.sh checks/cells/ICGx1_ASAP7_75t_SL.sv

$(XCHECK_DIR)/rtl/xcheck.rpt: $(XCHECK_SOURCES) $(wildcard rtl/*.sv) $(wildcard macros/*.sv) $(wildcard tb/cells/*.sv)
	@mkdir -p $(@D)
	XCHECK_BUILD=$(XCHECK_DIR) THREADS=$(XCHECK_THREADS) tools/xcheck.sh rtl > $@.tmp 2>&1 \
	    || { tail -30 $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^XCHECK' $@

$(XCHECK_DIR)/netlist/xcheck.rpt: $(XCHECK_SOURCES) build/nhe_part/17_final.odb build/nhe_top/17_final.odb
	@mkdir -p $(@D)
	XCHECK_BUILD=$(XCHECK_DIR) THREADS=$(XCHECK_THREADS) tools/xcheck.sh netlist > $@.tmp 2>&1 \
	    || { tail -30 $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^XCHECK' $@

# The ECO's final netlist of the top, with the released partition.
$(XCHECK_DIR)/eco/netlist/xcheck.rpt: $(XCHECK_SOURCES) build/nhe_part/17_final.odb build/nhe_top_eco/17_final.odb
	@mkdir -p $(@D)
	XCHECK_BUILD=$(XCHECK_DIR)/eco TOP_NETLIST=build/nhe_top_eco/final/nhe_top.v THREADS=$(XCHECK_THREADS) \
	    tools/xcheck.sh netlist > $@.tmp 2>&1 || { tail -30 $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^XCHECK' $@

# Release 1.2's final netlists of both levels.
$(XCHECK_DIR)/r12/netlist/xcheck.rpt: $(XCHECK_SOURCES) build/nhe_part_r12/17_final.odb build/nhe_top_r12/17_final.odb
	@mkdir -p $(@D)
	XCHECK_BUILD=$(XCHECK_DIR)/r12 PART_NETLIST=build/nhe_part_r12/final/nhe_part.v \
	    TOP_NETLIST=build/nhe_top_r12/final/nhe_top.v THREADS=$(XCHECK_THREADS) \
	    tools/xcheck.sh netlist > $@.tmp 2>&1 || { tail -30 $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^XCHECK' $@

# Release 1.3's patched RTL, and its final netlists.
$(XCHECK_DIR)/r13/rtl/xcheck.rpt: $(XCHECK_SOURCES) build/r13/src/patched $(wildcard macros/*.sv) $(wildcard tb/cells/*.sv)
	@mkdir -p $(@D)
	XCHECK_BUILD=$(XCHECK_DIR)/r13 RTL_DIR=build/r13/src/rtl THREADS=$(XCHECK_THREADS) tools/xcheck.sh rtl > $@.tmp 2>&1 \
	    || { tail -30 $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^XCHECK' $@

$(XCHECK_DIR)/r13/netlist/xcheck.rpt: $(XCHECK_SOURCES) build/nhe_part_r13/17_final.odb build/nhe_top_r13/17_final.odb
	@mkdir -p $(@D)
	XCHECK_BUILD=$(XCHECK_DIR)/r13 PART_NETLIST=build/nhe_part_r13/final/nhe_part.v \
	    TOP_NETLIST=build/nhe_top_r13/final/nhe_top.v THREADS=$(XCHECK_THREADS) \
	    tools/xcheck.sh netlist > $@.tmp 2>&1 || { tail -30 $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^XCHECK' $@

xcheck-eco: $(XCHECK_DIR)/eco/netlist/xcheck.rpt
xcheck-r12: $(XCHECK_DIR)/r12/netlist/xcheck.rpt
xcheck-r13: $(XCHECK_DIR)/r13/rtl/xcheck.rpt $(XCHECK_DIR)/r13/netlist/xcheck.rpt
xcheck-rtl: $(XCHECK_DIR)/rtl/xcheck.rpt
xcheck-netlist: $(XCHECK_DIR)/netlist/xcheck.rpt
xcheck: xcheck-rtl xcheck-netlist
