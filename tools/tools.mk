# ==============================================================================
# tools.mk : rules that call the synthesis and layout tools
# ==============================================================================

SYNTH          := gatesyn
LAYOUT         := laypnr
LAYOUT_FLAGS   := -no_init -no_splash -exit

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(1) level, $(2) design JSON, $(3) SDC, $(4) threads, $(5) extra words
define synth_rule
build/$(1)/synth/files.f: $(2)
	@mkdir -p $$(@D)
	@test -f $(2) || { echo "synthesis: $(2) is missing"; exit 1; }
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(f for f in d["files"] if not f.startswith("macros/")))' $(2) > $$@

build/$(1)/synth/$(1).v: build/$(1)/synth/files.f $(3) tools/synth.tcl flow/kit.tcl $$(shell cat build/$(1)/synth/files.f 2>/dev/null) $($(1)_SYNTH_INPUTS)
	@test -f $(3) || { echo "synthesis: constraints $(3) are missing"; exit 1; }
	$(SYNTH) tools/synth.tcl level=$(1) top=$(1) files=build/$(1)/synth/files.f \
	    sdc=$(3) out=build/$(1)/synth threads=$(4) $(5) 2>&1 | tee build/$(1)/synth/synth.log
endef

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own, so a
# run restarts from the first stage whose script or settings changed.
# $(1) level, $(2) stage, $(3) stage before it (empty for the first)
define stage_rule
build/$(1)/$(2).odb: flow/$(1)/$(2).tcl flow/$(1)/settings.tcl flow/kit.tcl $(wildcard flow/common/*.tcl) $(if $(3),build/$(1)/$(3).odb,build/$(1)/synth/$(1).v $($(1)_LAYOUT_INPUTS))
	@mkdir -p build/$(1)/logs
	$(LAYOUT) $(LAYOUT_FLAGS) -log build/$(1)/logs/$(2).log flow/$(1)/$(2).tcl \
	    > build/$(1)/logs/$(2).out 2>&1 || { tail -30 build/$(1)/logs/$(2).out; exit 1; }
	@grep -E '^(stage|util|timing|wns|tns)' build/$(1)/logs/$(2).out || true
endef

# ------------------------------------------------------------------------------
# Views of a placed block
# ------------------------------------------------------------------------------
# One session a corner, or the fast view takes the slow clock-to-output.
# $(1) level, $(2) corner, $(3) stage, $(4) view constraints
define view_rule
build/$(1)/views/$(1)_$(2).lib: build/$(1)/$(3).odb flow/$(1)/views.tcl flow/$(1)/settings.tcl $(4)
	@mkdir -p build/$(1)/views build/$(1)/logs
	VIEW_CORNER=$(2) $(LAYOUT) $(LAYOUT_FLAGS) -log build/$(1)/logs/views_$(2).log flow/$(1)/views.tcl \
	    > build/$(1)/logs/views_$(2).out 2>&1 || { tail -30 build/$(1)/logs/views_$(2).out; exit 1; }
endef
