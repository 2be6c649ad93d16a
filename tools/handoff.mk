# ==============================================================================
# handoff.mk : hand-off views of both final levels
# ==============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_THREADS := 4
# Release 1.3's levels. The earlier releases' views are built at the
# commit that the README names.
HANDOFF_LEVELS  := nhe_part_r13 nhe_top_r13
HANDOFF_MODES   := full_bin reduced_bin scan_shift
HANDOFF_CORNERS := SS TT FF

# What every session of a level reads beside its final layout. The top's
# settings name the partition's abstract and its slow and fast views.
handoff_nhe_part_INPUTS := build/nhe_part/17_final.odb flow/nhe_part/settings.tcl flow/kit.tcl
handoff_nhe_top_INPUTS  := build/nhe_top/17_final.odb flow/nhe_top/settings.tcl flow/kit.tcl \
                           build/nhe_part/views/nhe_part.lef build/nhe_part/views/nhe_part_SS.lib \
                           build/nhe_part/views/nhe_part_FF.lib

# Release 1.1's top is the ECO's, whose files keep the top's name and its
# constraints. Its views are handed off under the ECO's level.
handoff_nhe_top_eco_INPUTS := build/nhe_top_eco/17_final.odb flow/nhe_top_eco/settings.tcl $(handoff_nhe_top_INPUTS)
handoff_nhe_top_eco_STEM   := nhe_top
handoff_stem = $(if $(handoff_$(1)_STEM),$(handoff_$(1)_STEM),$(1))

# Release 1.2's levels keep the released names in their files, and their
# views are handed off under release 1.2's levels.
handoff_nhe_part_r12_INPUTS := build/nhe_part_r12/17_final.odb flow/nhe_part_r12/settings.tcl \
                               flow/nhe_part/settings.tcl flow/kit.tcl
handoff_nhe_part_r12_STEM   := nhe_part
handoff_nhe_top_r12_INPUTS  := build/nhe_top_r12/17_final.odb flow/nhe_top_r12/settings.tcl \
                               flow/nhe_top/settings.tcl flow/kit.tcl build/nhe_part_r12/views/nhe_part.lef \
                               build/nhe_part_r12/views/nhe_part_SS.lib build/nhe_part_r12/views/nhe_part_FF.lib
handoff_nhe_top_r12_STEM    := nhe_top
handoff_nhe_part_r13_INPUTS := build/nhe_part_r13/17_final.odb flow/nhe_part_r13/settings.tcl \
                               flow/nhe_part_r12/settings.tcl flow/nhe_part/settings.tcl flow/kit.tcl
handoff_nhe_part_r13_STEM   := nhe_part
handoff_nhe_top_r13_INPUTS  := build/nhe_top_r13/17_final.odb flow/nhe_top_r13/settings.tcl \
                               flow/nhe_top_r12/settings.tcl flow/nhe_top/settings.tcl flow/kit.tcl \
                               build/nhe_part_r13/views/nhe_part.lef build/nhe_part_r13/views/nhe_part_SS.lib \
                               build/nhe_part_r13/views/nhe_part_FF.lib
handoff_nhe_top_r13_STEM    := nhe_top

# The top times each partition through the partition's hand-off view of the
# same mode and corner. $(1) mode, $(2) corner
handoff_nhe_part_BLOCK_LIBS =
handoff_nhe_top_BLOCK_LIBS  = $(HANDOFF_DIR)/nhe_part/nhe_part_$(1)_$(2).lib
handoff_nhe_top_eco_BLOCK_LIBS = $(HANDOFF_DIR)/nhe_part/nhe_part_$(1)_$(2).lib
handoff_nhe_part_r12_BLOCK_LIBS =
handoff_nhe_top_r12_BLOCK_LIBS  = $(HANDOFF_DIR)/nhe_part_r12/nhe_part_r12_$(1)_$(2).lib
handoff_nhe_part_r13_BLOCK_LIBS =
handoff_nhe_top_r13_BLOCK_LIBS  = $(HANDOFF_DIR)/nhe_part_r13/nhe_part_r13_$(1)_$(2).lib

# The partition's abstract comes from its view session; the top's is
# written here.
handoff_nhe_part_LEF := build/nhe_part/views/nhe_part.lef
handoff_nhe_top_LEF  := $(HANDOFF_WORK)/nhe_top.lef
handoff_nhe_top_eco_LEF := $(HANDOFF_WORK)/nhe_top_eco.lef
handoff_nhe_part_r12_LEF := build/nhe_part_r12/views/nhe_part.lef
handoff_nhe_top_r12_LEF  := $(HANDOFF_WORK)/nhe_top_r12.lef
handoff_nhe_part_r13_LEF := build/nhe_part_r13/views/nhe_part.lef
handoff_nhe_top_r13_LEF  := $(HANDOFF_WORK)/nhe_top_r13.lef

# $(1) level, $(2) log name, $(3) environment, $(4) script
handoff_session = @mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK) $(HANDOFF_DIR)/logs; \
    HANDOFF_LEVEL=$(1) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_WORK=$(HANDOFF_WORK) $(3) \
    $(LAYOUT) $(LAYOUT_FLAGS) -log $(HANDOFF_DIR)/logs/$(2).log $(4) > $(HANDOFF_DIR)/logs/$(2).out 2>&1 \
    || { tail -30 $(HANDOFF_DIR)/logs/$(2).out; exit 1; }

# ------------------------------------------------------------------------------
# Copies of the final files
# ------------------------------------------------------------------------------
# The flow extracts at one corner, with the kit's only rules file, so one
# SPEF serves every view corner.
# $(1) level
define handoff_copy_rule
$(HANDOFF_DIR)/$(1)/$(1).gds: build/$(1)/final/$(call handoff_stem,$(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: build/$(1)/17_final.odb
	@mkdir -p $$(@D)
	cp build/$(1)/final/$(call handoff_stem,$(1)).v $$@

$(HANDOFF_DIR)/$(1)/$(1).spef: build/$(1)/17_final.odb
	@mkdir -p $$(@D)
	cp build/$(1)/final/$(call handoff_stem,$(1)).spef $$@
endef

# ------------------------------------------------------------------------------
# Netlist with supplies and abstract
# ------------------------------------------------------------------------------
$(HANDOFF_WORK)/nhe_top.lef: $(handoff_nhe_top_INPUTS) flow/handoff/abstract.tcl
	$(call handoff_session,nhe_top,nhe_top_abstract,HANDOFF_OUT=$@,flow/handoff/abstract.tcl)
	@test -s $@ || { echo "handoff: the session wrote no $@"; exit 1; }

$(HANDOFF_WORK)/nhe_top_eco.lef: $(handoff_nhe_top_eco_INPUTS) flow/handoff/abstract.tcl
	$(call handoff_session,nhe_top_eco,nhe_top_eco_abstract,HANDOFF_OUT=$@,flow/handoff/abstract.tcl)
	@test -s $@ || { echo "handoff: the session wrote no $@"; exit 1; }

$(HANDOFF_WORK)/nhe_top_r12.lef: $(handoff_nhe_top_r12_INPUTS) flow/handoff/abstract.tcl
	$(call handoff_session,nhe_top_r12,nhe_top_r12_abstract,HANDOFF_OUT=$@,flow/handoff/abstract.tcl)
	@test -s $@ || { echo "handoff: the session wrote no $@"; exit 1; }

$(HANDOFF_WORK)/nhe_top_r13.lef: $(handoff_nhe_top_r13_INPUTS) flow/handoff/abstract.tcl
	$(call handoff_session,nhe_top_r13,nhe_top_r13_abstract,HANDOFF_OUT=$@,flow/handoff/abstract.tcl)
	@test -s $@ || { echo "handoff: the session wrote no $@"; exit 1; }

# $(1) level
define handoff_layout_rule
$(HANDOFF_DIR)/$(1)/$(1)_pg.v: $(handoff_$(1)_INPUTS) flow/handoff/netlist.tcl
	$(call handoff_session,$(1),$(1)_pg,HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(1)_pg.v,flow/handoff/netlist.tcl)
	@test -s $$@ || { echo "handoff: the session wrote no $$@"; exit 1; }

# The abstract is checked against the final layout before it is handed off.
$(HANDOFF_DIR)/$(1)/$(1).lef: $(handoff_$(1)_LEF) $(handoff_$(1)_INPUTS) flow/handoff/abstract_check.tcl
	@rm -f $$@
	$(call handoff_session,$(1),$(1)_abstract_check,HANDOFF_LEF=$(handoff_$(1)_LEF),flow/handoff/abstract_check.tcl)
	@grep '^lef: ' $(HANDOFF_DIR)/logs/$(1)_abstract_check.out
	cp $(handoff_$(1)_LEF) $$@
endef

# ------------------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------------------
# The first session writes the mode's constraints from the final layout.
# The second reads them back on the final netlist alone and stops on any
# gap that the constraint check finds. Only then is the file handed off, and
# a failed check leaves no hand-off copy.
# $(1) level, $(2) mode
define handoff_sdc_rule
$(HANDOFF_WORK)/$(1)_$(2).sdc: $(handoff_$(1)_INPUTS) constraints/$(call handoff_stem,$(1))_$(2).sdc flow/handoff/sdc.tcl
	$(call handoff_session,$(1),$(1)_$(2)_sdc,HANDOFF_MODE=$(2) HANDOFF_OUT=$(HANDOFF_WORK)/$(1)_$(2).sdc,flow/handoff/sdc.tcl)
	@grep '^sdc: ' $(HANDOFF_DIR)/logs/$(1)_$(2)_sdc.out

$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)_$(2).sdc $(handoff_$(1)_INPUTS) \
                                   $(call handoff_$(1)_BLOCK_LIBS,$(2),SS) flow/handoff/sdc_check.tcl
	@rm -f $$@
	$(call handoff_session,$(1),$(1)_$(2)_sdc_check,HANDOFF_MODE=$(2) HANDOFF_SDC=$(HANDOFF_WORK)/$(1)_$(2).sdc \
	    HANDOFF_REPORT=$(HANDOFF_WORK)/$(1)_$(2)_check_setup.rpt \
	    HANDOFF_BLOCK_LIBS="$(call handoff_$(1)_BLOCK_LIBS,$(2),SS)",flow/handoff/sdc_check.tcl)
	@grep '^sdc: ' $(HANDOFF_DIR)/logs/$(1)_$(2)_sdc_check.out
	cp $$< $$@
endef

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------
# One session for each mode and corner, from the mode's written constraints.
# $(1) level, $(2) mode, $(3) corner
define handoff_view_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib: $(HANDOFF_WORK)/$(1)_$(2).sdc $(handoff_$(1)_INPUTS) \
                                        $(call handoff_$(1)_BLOCK_LIBS,$(2),$(3)) flow/handoff/timing_model.tcl
	$(call handoff_session,$(1),$(1)_$(2)_$(3),HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	    HANDOFF_SDC=$(HANDOFF_WORK)/$(1)_$(2).sdc HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib \
	    HANDOFF_BLOCK_LIBS="$(call handoff_$(1)_BLOCK_LIBS,$(2),$(3))",flow/handoff/timing_model.tcl)
	@test -s $$@ || { echo "handoff: the session wrote no $$@"; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy_rule,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_layout_rule,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_view_rule,$(level),$(mode),$(corner))))))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
                     $(foreach suffix,.gds .lef .v _pg.v .spef,$(HANDOFF_DIR)/$(level)/$(level)$(suffix)) \
                     $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc \
                         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(corner).lib)))
