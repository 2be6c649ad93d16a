# ==============================================================================
# Makefile : Tomato-NHE build
# ==============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
PART_DESIGN    ?= designs/nhe_part.json
TOP_DESIGN     ?= design.json
PART_SDC       ?= constraints/nhe_part_flow.sdc
TOP_SDC        ?= constraints/nhe_top_flow.sdc
KEY_LANES      ?=
PART_THREADS   := 8
TOP_THREADS    := 4

PART_STAGES    := 1_floorplan 2_scan_swap 3_macros 4_taps 5_grid 6_pins 7_global_place 8_repair 9_detail_place
TOP_STAGES     := 1_floorplan 2_scan_swap 3_macros 4_taps 5_grid 6_pins 7_global_place 8_repair 9_detail_place
VIEW_CORNERS   := SS TT FF
PART_VIEWS     := $(foreach corner,$(VIEW_CORNERS),build/nhe_part/views/nhe_part_$(corner).lib)

# The top takes the partition's abstract and slow timing view.
nhe_top_SYNTH_INPUTS  := build/nhe_part/views/nhe_part_SS.lib
nhe_top_LAYOUT_INPUTS := build/nhe_part/views/nhe_part.lef build/nhe_part/views/nhe_part_SS.lib

include tools/tools.mk

.PHONY: all synth-part synth-top place-part place-top views-part model bench early \
        check-floorplan picture-part cts route gds signoff ci clean

all: place-part

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(eval $(call synth_rule,nhe_part,$(PART_DESIGN),$(PART_SDC),$(PART_THREADS),$(if $(KEY_LANES),key_lanes=$(KEY_LANES))))
$(eval $(call synth_rule,nhe_top,$(TOP_DESIGN),$(TOP_SDC),$(TOP_THREADS),blackbox=nhe_part views=build/nhe_part/views/nhe_part_SS.lib))

synth-part: build/nhe_part/synth/nhe_part.v
synth-top: build/nhe_top/synth/nhe_top.v

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
define level_stages
$(eval previous :=)
$(foreach stage,$(2),$(eval $(call stage_rule,$(1),$(stage),$(previous)))$(eval previous := $(stage)))
endef
$(call level_stages,nhe_part,$(PART_STAGES))
$(call level_stages,nhe_top,$(TOP_STAGES))

place-part: build/nhe_part/9_detail_place.odb
place-top: build/nhe_top/9_detail_place.odb

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,nhe_part,$(corner),9_detail_place,constraints/nhe_part_views.sdc)))
views-part: $(PART_VIEWS)

# The abstract comes with the slow view.
build/nhe_part/views/nhe_part.lef: build/nhe_part/views/nhe_part_SS.lib
	@test -f $@ || { echo "views: the slow view's session wrote no $@"; exit 1; }

# The layout tool draws no picture, so OpenROAD draws the placed DEF, and
# the image is cut to 16 colours to stay small in the repository.
PICTURE        := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

picture-part: build/nhe_part/9_detail_place.odb flow/nhe_part/picture.tcl
	@mkdir -p build/nhe_part/logs
	$(PICTURE) -log build/nhe_part/logs/picture.log flow/nhe_part/picture.tcl \
	    > build/nhe_part/logs/picture.out 2>&1 || { tail -20 build/nhe_part/logs/picture.out; exit 1; }
	@mkdir -p doc/images
	magick build/nhe_part/nhe_part_placed.png -colors 16 -define png:compression-level=9 doc/images/nhe_part_placed.png
	@ls -l doc/images/nhe_part_placed.png

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check-floorplan: build/nhe_part/9_detail_place.odb build/nhe_top/9_detail_place.odb
	python3 checks/floorplan_check.py nhe_part
	python3 checks/floorplan_check.py nhe_top

early:
	@test -f signoff/nhe_part.toml || { echo "early: signoff/nhe_part.toml is missing"; exit 1; }
	@test -f signoff/nhe_top.toml || { echo "early: signoff/nhe_top.toml is missing"; exit 1; }
	@test -f build/nhe_part/9_detail_place.def || { echo "early: no placed partition, run make place-part"; exit 1; }
	signoff run signoff/nhe_part.toml --early build/nhe_part/9_detail_place.def
	if [ -f build/nhe_top/9_detail_place.def ]; then \
	    signoff run signoff/nhe_top.toml --early build/nhe_top/9_detail_place.def; \
	else \
	    signoff run signoff/nhe_top.toml --early build/nhe_top/synth/nhe_top.v; \
	fi

# ------------------------------------------------------------------------------
# Models and bench
# ------------------------------------------------------------------------------
model:
	@test -x model/murphi/run.sh || { echo "model: model/murphi/run.sh is missing"; exit 1; }
	model/murphi/run.sh

bench:
	@test -x tb/run_bench.sh || { echo "bench: tb/run_bench.sh is missing"; exit 1; }
	tb/run_bench.sh

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------
cts route gds signoff:
	@echo "$@: not built yet"
	@exit 1

# The flow goes as far as it is built; the later stages fail plainly.
ci:
	signoff run signoff/nhe_part.toml --only lock,design,bench
	signoff run signoff/nhe_top.toml --only lock,design,bench
	$(MAKE) place-part views-part place-top
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) route

clean:
	rm -rf build/nhe_part build/nhe_top
