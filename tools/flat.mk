# ==============================================================================
# flat.mk : flat timing of the top and the fixed-insertion check
# ==============================================================================

FLAT_DIR       ?= build/nhe_top/flat
FLAT_THREADS   := 2
FLAT_MODES     := full_bin reduced_bin scan_shift
FIXED_MODES    := full_bin reduced_bin
# Setup at SS, hold at SS and at FF
FLAT_SESSIONS  := SS_setup SS_hold FF_hold

# Release 1.0's top and the ECO's top of release 1.1, each with the partition.
FLAT_DIR_nhe_top        := $(FLAT_DIR)
FLAT_DIR_nhe_top_eco    := build/nhe_top_eco/flat
FLAT_INPUTS_nhe_top     := build/nhe_top/17_final.odb build/nhe_part/17_final.odb flow/nhe_top/flat_timing.tcl \
                           flow/nhe_top/settings.tcl flow/kit.tcl flow/common/flat_timing.tcl \
                           flow/common/fixed_insertion.tcl tools/flat.mk
FLAT_DIR_nhe_top_r12    := build/nhe_top_r12/flat
FLAT_INPUTS_nhe_top_r12 := build/nhe_top_r12/17_final.odb build/nhe_part_r12/17_final.odb flow/nhe_top_r12/flat_timing.tcl \
                           flow/nhe_top_r12/settings.tcl flow/nhe_top/flat_timing.tcl flow/nhe_top/settings.tcl \
                           flow/kit.tcl flow/common/flat_timing.tcl flow/common/fixed_insertion.tcl tools/flat.mk
FLAT_DIR_nhe_top_r13    := build/nhe_top_r13/flat
FLAT_INPUTS_nhe_top_r13 := build/nhe_top_r13/17_final.odb build/nhe_part_r13/17_final.odb flow/nhe_top_r13/flat_timing.tcl \
                           flow/nhe_top_r13/settings.tcl flow/nhe_top_r12/settings.tcl flow/nhe_top/flat_timing.tcl \
                           flow/nhe_top/settings.tcl flow/kit.tcl flow/common/flat_timing.tcl flow/common/fixed_insertion.tcl \
                           tools/flat.mk
FLAT_INPUTS_nhe_top_eco := build/nhe_top_eco/17_final.odb build/nhe_part/17_final.odb flow/nhe_top_eco/flat_timing.tcl \
                           flow/nhe_top_eco/settings.tcl flow/nhe_top/settings.tcl flow/kit.tcl \
                           flow/common/flat_timing.tcl flow/common/fixed_insertion.tcl tools/flat.mk

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# One layout session for each check, mode, corner and side.
# $(1) level, $(2) flat or fixed, $(3) mode, $(4) corner and side
define flat_rule
$(FLAT_DIR_$(1))/$(2)_$(3)_$(4).txt: $(FLAT_INPUTS_$(1)) constraints/nhe_top_flat_$(3).sdc constraints/nhe_top_$(3).sdc
	@mkdir -p $(FLAT_DIR_$(1))
	FLAT_CHECK=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(word 1,$(subst _, ,$(4))) FLAT_SIDE=$(word 2,$(subst _, ,$(4))) \
	    FLAT_DIR=$(FLAT_DIR_$(1)) FLAT_THREADS=$(FLAT_THREADS) \
	    $(LAYOUT) $(LAYOUT_FLAGS) -log $(FLAT_DIR_$(1))/$(2)_$(3)_$(4).log flow/$(1)/flat_timing.tcl \
	    > $(FLAT_DIR_$(1))/$(2)_$(3)_$(4).out 2>&1 || { tail -30 $(FLAT_DIR_$(1))/$(2)_$(3)_$(4).out; exit 1; }
	@test -f $$@ || { echo "flat timing: the session wrote no $$@"; exit 1; }
	@grep '^flat: ' $(FLAT_DIR_$(1))/$(2)_$(3)_$(4).out
endef

$(foreach level,nhe_top nhe_top_eco nhe_top_r12 nhe_top_r13,\
    $(foreach mode,$(FLAT_MODES),$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_rule,$(level),flat,$(mode),$(session))))) \
    $(foreach mode,$(FIXED_MODES),$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_rule,$(level),fixed,$(mode),$(session))))))

flat_results  = $(foreach mode,$(FLAT_MODES),$(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR_$(1))/flat_$(mode)_$(session).txt))
fixed_results = $(foreach mode,$(FIXED_MODES),$(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR_$(1))/fixed_$(mode)_$(session).txt))

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------
.PHONY: flat-timing fixed-insertion flat-timing-eco fixed-insertion-eco flat-timing-r12 fixed-insertion-r12 \
        flat-timing-r13 fixed-insertion-r13

flat-timing: $(call flat_results,nhe_top) checks/flat_timing_check.py
	python3 checks/flat_timing_check.py $(call flat_results,nhe_top)

fixed-insertion: $(call fixed_results,nhe_top) checks/flat_timing_check.py
	python3 checks/flat_timing_check.py $(call fixed_results,nhe_top)

flat-timing-eco: $(call flat_results,nhe_top_eco) checks/flat_timing_check.py
	python3 checks/flat_timing_check.py $(call flat_results,nhe_top_eco)

fixed-insertion-eco: $(call fixed_results,nhe_top_eco) checks/flat_timing_check.py
	python3 checks/flat_timing_check.py $(call fixed_results,nhe_top_eco)

flat-timing-r12: $(call flat_results,nhe_top_r12) checks/flat_timing_check.py
	python3 checks/flat_timing_check.py $(call flat_results,nhe_top_r12)

fixed-insertion-r12: $(call fixed_results,nhe_top_r12) checks/flat_timing_check.py
	python3 checks/flat_timing_check.py $(call fixed_results,nhe_top_r12)

flat-timing-r13: $(call flat_results,nhe_top_r13) checks/flat_timing_check.py
	python3 checks/flat_timing_check.py $(call flat_results,nhe_top_r13)

fixed-insertion-r13: $(call fixed_results,nhe_top_r13) checks/flat_timing_check.py
	python3 checks/flat_timing_check.py $(call fixed_results,nhe_top_r13)

# ------------------------------------------------------------------------------
# DFI port tables of release 1.3's clock-offset stage
# ------------------------------------------------------------------------------
# Flat timing and the fixed-insertion check run on the stage's netlist and
# parasitics, and the top's own timing on its database, each writing the
# worst slack from every DFI port for the port stage, which sizes their
# paths ahead of the ECO.
R13_PORT_DIR    := build/nhe_top_r13/ports
R13_PORT_INPUTS := $(filter-out build/nhe_top_r13/17_final.odb,$(FLAT_INPUTS_nhe_top_r13))
R13_PORT_TABLES := $(R13_PORT_DIR)/flat_reduced_bin_FF_hold.ports $(R13_PORT_DIR)/flat_full_bin_SS_setup.ports \
                   $(R13_PORT_DIR)/fixed_full_bin_SS_setup.ports $(R13_PORT_DIR)/top_full_bin_SS_setup.ports

# $(1) flat or fixed, $(2) mode, $(3) corner, $(4) side
define port_table_rule
$(R13_PORT_DIR)/$(1)_$(2)_$(3)_$(4).ports: build/nhe_top_r13/eco_clocks.odb $(R13_PORT_INPUTS) \
                                         constraints/nhe_top_flat_$(2).sdc constraints/nhe_top_$(2).sdc
	@mkdir -p $(R13_PORT_DIR)
	FLAT_TOP_STAGE=eco_clocks FLAT_PORT_TABLE=$$@.tmp FLAT_CHECK=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SIDE=$(4) \
	    FLAT_DIR=$(R13_PORT_DIR) FLAT_THREADS=$(FLAT_THREADS) \
	    $(LAYOUT) $(LAYOUT_FLAGS) -log $(R13_PORT_DIR)/$(1)_$(2)_$(3)_$(4).log flow/nhe_top_r13/flat_timing.tcl \
	    > $(R13_PORT_DIR)/$(1)_$(2)_$(3)_$(4).out 2>&1 || { tail -30 $(R13_PORT_DIR)/$(1)_$(2)_$(3)_$(4).out; exit 1; }
	@test -s $$@.tmp || { echo "port table: the session wrote no $$@"; exit 1; }
	mv $$@.tmp $$@
endef
$(eval $(call port_table_rule,flat,reduced_bin,FF,hold))
$(eval $(call port_table_rule,flat,full_bin,SS,setup))
$(eval $(call port_table_rule,fixed,full_bin,SS,setup))

$(R13_PORT_DIR)/top_full_bin_SS_setup.ports: build/nhe_top_r13/eco_clocks.odb flow/nhe_top_r13/port_slack.tcl \
                                           flow/nhe_top_r13/settings.tcl constraints/nhe_top_full_bin.sdc
	@mkdir -p $(R13_PORT_DIR)
	PORT_STAGE=eco_clocks PORT_MODE=full_bin PORT_CORNER=SS PORT_SIDE=setup PORT_THREADS=$(FLAT_THREADS) PORT_TABLE=$@.tmp \
	    $(LAYOUT) $(LAYOUT_FLAGS) -log $(R13_PORT_DIR)/top_full_bin_SS_setup.log flow/nhe_top_r13/port_slack.tcl \
	    > $(R13_PORT_DIR)/top_full_bin_SS_setup.out 2>&1 || { tail -30 $(R13_PORT_DIR)/top_full_bin_SS_setup.out; exit 1; }
	@test -s $@.tmp || { echo "port table: the session wrote no $@"; exit 1; }
	mv $@.tmp $@
