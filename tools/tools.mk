# ==============================================================================
# tools.mk : rules that call the synthesis and layout tools
# ==============================================================================

SYNTH          := gatesyn
LAYOUT         := laypnr
LAYOUT_FLAGS   := -no_init -no_splash -exit

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(1) level, $(2) design JSON, $(3) SDC, $(4) threads, $(5) extra words,
# $(6) top module where it is not the level's name
define synth_rule
build/$(1)/synth/files.f: $(2)
	@mkdir -p $$(@D)
	@test -f $(2) || { echo "synthesis: $(2) is missing"; exit 1; }
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(f for f in d["files"] if not f.startswith("macros/")))' $(2) > $$@

build/$(1)/synth/$(1).v: build/$(1)/synth/files.f $(3) tools/synth.tcl flow/kit.tcl $$(shell cat build/$(1)/synth/files.f 2>/dev/null) $($(1)_SYNTH_INPUTS)
	@test -f $(3) || { echo "synthesis: constraints $(3) are missing"; exit 1; }
	$(SYNTH) tools/synth.tcl level=$(1) top=$(if $(6),$(6),$(1)) files=build/$(1)/synth/files.f \
	    sdc=$(3) out=build/$(1)/synth threads=$(4) $(5) 2>&1 | tee build/$(1)/synth/synth.log
endef

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own, so a
# run restarts from the first stage whose script or settings changed.
# $(1) level, $(2) stage, $(3) stage before it (empty for the first)
# A stage depends on the common scripts that it sources, on those that they
# source in turn, and on the level's own scripts named in $(level)_$(stage)_INPUTS
# (hooks that settings.tcl names and a common script sources).
common_sources = $(sort $(foreach file,$(shell grep -ho 'flow/common/[a-z_]*\.tcl' flow/$(1)/$(2).tcl 2>/dev/null),$(file) $(shell grep -ho 'flow/common/[a-z_]*\.tcl' $(file) 2>/dev/null)))

define stage_rule
build/$(1)/$(2).odb: flow/$(1)/$(2).tcl flow/$(1)/settings.tcl flow/kit.tcl tools/layout_hooks.tcl $(call common_sources,$(1),$(2)) $($(1)_$(2)_INPUTS) $(if $(3),build/$(1)/$(3).odb,build/$(1)/synth/$(1).v $($(1)_LAYOUT_INPUTS))
	@mkdir -p build/$(1)/logs
	$(LAYOUT) $(LAYOUT_FLAGS) -log build/$(1)/logs/$(2).log flow/$(1)/$(2).tcl \
	    > build/$(1)/logs/$(2).out 2>&1 || { tail -30 build/$(1)/logs/$(2).out; exit 1; }
	@grep -E '^(stage|util|timing|wns|tns|clock|route|antenna|eco):' build/$(1)/logs/$(2).out || true
endef

# ------------------------------------------------------------------------------
# Clock tree figures
# ------------------------------------------------------------------------------
# Insertion and skew of one functional mode at the slow corner, in a session
# of that mode's constraints.
# $(1) level, $(2) stage, $(3) mode
define clock_report_rule
build/$(1)/reports/clock_$(2)_$(3).rpt: build/$(1)/$(2).odb flow/$(1)/clock_report.tcl flow/common/clock_report.tcl
	@mkdir -p build/$(1)/reports build/$(1)/logs
	REPORT_STAGE=$(2) CLOCK_MODE=$(3) $(LAYOUT) $(LAYOUT_FLAGS) -log build/$(1)/logs/clock_$(2)_$(3).log \
	    flow/$(1)/clock_report.tcl > build/$(1)/logs/clock_$(2)_$(3).out 2>&1 \
	    || { tail -30 build/$(1)/logs/clock_$(2)_$(3).out; exit 1; }
	grep '^clock:' build/$(1)/logs/clock_$(2)_$(3).out | tee $$@
endef

# ------------------------------------------------------------------------------
# Slack by mode and corner
# ------------------------------------------------------------------------------
# One small session for each mode and corner on a stage's database, timed
# with that mode's sign-off constraints. Its first line is the summary.
# $(1) level, $(2) stage, $(3) mode, $(4) corner. A later release's level
# names the released level whose constraints it takes in $(level)_STEM.
MODE_REPORT_THREADS := 2

define mode_report_rule
build/$(1)/reports/mode_$(2)_$(3)_$(4).rpt: build/$(1)/$(2).odb flow/common/mode_report.tcl flow/$(1)/settings.tcl \
                                            flow/kit.tcl tools/layout_hooks.tcl \
                                            constraints/$(if $($(1)_STEM),$($(1)_STEM),$(1))_$(3).sdc $($(1)_LAYOUT_INPUTS)
	@mkdir -p build/$(1)/reports build/$(1)/logs
	REPORT_LEVEL=$(1) REPORT_STAGE=$(2) REPORT_MODE=$(3) REPORT_CORNER=$(4) REPORT_THREADS=$(MODE_REPORT_THREADS) \
	    $(LAYOUT) $(LAYOUT_FLAGS) -log build/$(1)/logs/mode_$(2)_$(3)_$(4).log flow/common/mode_report.tcl \
	    > build/$(1)/logs/mode_$(2)_$(3)_$(4).out 2>&1 || { tail -30 build/$(1)/logs/mode_$(2)_$(3)_$(4).out; rm -f $$@; exit 1; }
	@grep -q '^modes:' $$@ || { echo "mode report: $$@ has no summary line"; rm -f $$@; exit 1; }
endef

# ------------------------------------------------------------------------------
# Views of a final block
# ------------------------------------------------------------------------------
# One session a corner, or the fast view takes the slow clock-to-output.
# $(1) level, $(2) corner, $(3) stage, $(4) view constraints, $(5) the
# block's name where it is not the level's
define view_rule
build/$(1)/views/$(if $(5),$(5),$(1))_$(2).lib: build/$(1)/$(3).odb flow/$(1)/views.tcl flow/$(1)/settings.tcl $(4) $($(1)_VIEW_INPUTS)
	@mkdir -p build/$(1)/views build/$(1)/logs
	VIEW_CORNER=$(2) $(LAYOUT) $(LAYOUT_FLAGS) -log build/$(1)/logs/views_$(2).log flow/$(1)/views.tcl \
	    > build/$(1)/logs/views_$(2).out 2>&1 || { tail -30 build/$(1)/logs/views_$(2).out; exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence of a final netlist with the RTL
# ------------------------------------------------------------------------------
# $(1) level, $(2) clocks, $(3) resets held at the start, $(4) black boxes
# beyond the SRAMs, $(5) Liberty files of the netlist's cells, $(6) inputs
# held throughout, $(7) RTL nets of the black boxes' scan inputs, $(8) the
# synthesis script's words beyond level, top, files, out and threads, $(9)
# free or dont_care for the RTL's own unknown values, $(10) the top module
# where it is not the level's name
# A proof without an answer in EQUIV_WALL seconds fails unless signoff/pending
# lists it as LEVEL_equivalence with its unproved points.
EQUIV_THREADS  := 4
EQUIV_WALL     := 900

define equiv_rule
build/$(1)/reports/equiv.rpt: build/$(1)/17_final.odb build/$(1)/synth/$(1).v tools/equiv.sh tools/equiv_netlist.py \
                               tools/equiv_stages.tcl tools/synth.tcl signoff/pending
	@mkdir -p build/$(1)/reports
	tools/equiv.sh $(1) build/$(1)/synth/files.f build/$(1)/final/$(if $(10),$(10),$(1)).v "clocks=$(2)" "resets=$(3)" \
	    "boxes=$(4)" "libs=$(5)" "constants=$(6)" "feeds=$(7)" "synth=$(8)" x=$(9) top=$(if $(10),$(10),$(1)) \
	    threads=$(EQUIV_THREADS) wall=$(EQUIV_WALL) \
	    > $$@.tmp 2>&1 || { tail -8 $$@.tmp; rm -f $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@tail -1 $$@
endef
