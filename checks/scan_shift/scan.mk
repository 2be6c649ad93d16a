# ==============================================================================
# scan.mk : scan shift simulation of the final netlists
# ==============================================================================

.PHONY: scan-shift scan-shift-eco scan-shift-r12 scan-shift-r13

SCAN_DIR       ?= build/scan_shift
SCAN_THREADS   := 4
SCAN_SIMULATOR ?=
SCAN_SOURCES   := checks/scan_shift/run.sh checks/scan_shift/cell_models.sh checks/scan_shift/trace_chains.py \
                  checks/scan_shift/scan_shift_tb.sv tb/cells/ICGx1_ASAP7_75t_R.sv checks/cells/ICGx1_ASAP7_75t_SL.sv \
                  macros/fakeregfile_128x64.sv macros/fakeregfile_64x64.sv $(SCAN_SIMULATOR)

# ------------------------------------------------------------------------------
# Chains of each level
# ------------------------------------------------------------------------------
# The top's chains through the partitions run on both final netlists.
# $(1) level, $(2) final layouts that it reads
define scan_shift_rule
$(SCAN_DIR)/$(1)/scan.rpt: $(2) $(SCAN_SOURCES)
	@mkdir -p $(SCAN_DIR)/$(1)
	SCAN_BUILD=$(SCAN_DIR) SCAN_SIMULATOR=$(SCAN_SIMULATOR) THREADS=$(SCAN_THREADS) \
	    checks/scan_shift/run.sh $(1) > $$@.tmp 2>&1 || { tail -30 $$@.tmp; rm -f $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@grep '^SCAN' $$@
endef

$(eval $(call scan_shift_rule,nhe_part,build/nhe_part/17_final.odb))
$(eval $(call scan_shift_rule,nhe_top,build/nhe_part/17_final.odb build/nhe_top/17_final.odb))

scan-shift: $(SCAN_DIR)/nhe_part/scan.rpt $(SCAN_DIR)/nhe_top/scan.rpt

# The ECO's top of release 1.1, with the released partition.
$(SCAN_DIR)/eco/nhe_top/scan.rpt: build/nhe_part/17_final.odb build/nhe_top_eco/17_final.odb $(SCAN_SOURCES)
	@mkdir -p $(@D)
	SCAN_BUILD=$(SCAN_DIR)/eco SCAN_SIMULATOR=$(SCAN_SIMULATOR) THREADS=$(SCAN_THREADS) \
	    checks/scan_shift/run.sh nhe_top build/nhe_part/final/nhe_part.v build/nhe_top_eco/final/nhe_top.v \
	    > $@.tmp 2>&1 || { tail -30 $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^SCAN' $@

scan-shift-eco: $(SCAN_DIR)/eco/nhe_top/scan.rpt

# Release 1.2's two levels.
$(SCAN_DIR)/r12/nhe_part/scan.rpt: build/nhe_part_r12/17_final.odb $(SCAN_SOURCES)
	@mkdir -p $(@D)
	SCAN_BUILD=$(SCAN_DIR)/r12 SCAN_SIMULATOR=$(SCAN_SIMULATOR) THREADS=$(SCAN_THREADS) \
	    checks/scan_shift/run.sh nhe_part build/nhe_part_r12/final/nhe_part.v \
	    > $@.tmp 2>&1 || { tail -30 $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^SCAN' $@

$(SCAN_DIR)/r12/nhe_top/scan.rpt: build/nhe_part_r12/17_final.odb build/nhe_top_r12/17_final.odb $(SCAN_SOURCES)
	@mkdir -p $(@D)
	SCAN_BUILD=$(SCAN_DIR)/r12 SCAN_SIMULATOR=$(SCAN_SIMULATOR) THREADS=$(SCAN_THREADS) \
	    checks/scan_shift/run.sh nhe_top build/nhe_part_r12/final/nhe_part.v build/nhe_top_r12/final/nhe_top.v \
	    > $@.tmp 2>&1 || { tail -30 $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^SCAN' $@

scan-shift-r12: $(SCAN_DIR)/r12/nhe_part/scan.rpt $(SCAN_DIR)/r12/nhe_top/scan.rpt

# Release 1.3's levels.
$(SCAN_DIR)/r13/nhe_part/scan.rpt: build/nhe_part_r13/17_final.odb $(SCAN_SOURCES)
	@mkdir -p $(@D)
	SCAN_BUILD=$(SCAN_DIR)/r13 SCAN_SIMULATOR=$(SCAN_SIMULATOR) THREADS=$(SCAN_THREADS) \
	    checks/scan_shift/run.sh nhe_part build/nhe_part_r13/final/nhe_part.v \
	    > $@.tmp 2>&1 || { tail -30 $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^SCAN' $@

$(SCAN_DIR)/r13/nhe_top/scan.rpt: build/nhe_part_r13/17_final.odb build/nhe_top_r13/17_final.odb $(SCAN_SOURCES)
	@mkdir -p $(@D)
	SCAN_BUILD=$(SCAN_DIR)/r13 SCAN_SIMULATOR=$(SCAN_SIMULATOR) THREADS=$(SCAN_THREADS) \
	    checks/scan_shift/run.sh nhe_top build/nhe_part_r13/final/nhe_part.v build/nhe_top_r13/final/nhe_top.v \
	    > $@.tmp 2>&1 || { tail -30 $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^SCAN' $@

scan-shift-r13: $(SCAN_DIR)/r13/nhe_part/scan.rpt $(SCAN_DIR)/r13/nhe_top/scan.rpt
