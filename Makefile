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

PLACE_STAGES   := 1_floorplan 2_scan_swap 3_macros 4_taps 5_grid 6_pins 7_global_place 8_repair 9_detail_place
ROUTE_STAGES   := 10_cts 11_cts_repair 12_global_route 13_route_repair 14_detail_route 15_antenna 16_fill eco 17_final
PART_STAGES    := $(PLACE_STAGES) $(ROUTE_STAGES)
TOP_STAGES     := $(PLACE_STAGES) $(ROUTE_STAGES)
CLOCK_MODES    := full_bin reduced_bin
VIEW_CORNERS   := SS TT FF
PART_VIEWS     := $(foreach corner,$(VIEW_CORNERS),build/nhe_part/views/nhe_part_$(corner).lib)

# The top takes the partition's abstract, its slow and fast timing views and
# its GDS, all from the partition's final layout.
nhe_top_SYNTH_INPUTS  := build/nhe_part/views/nhe_part_SS.lib
nhe_top_LAYOUT_INPUTS := build/nhe_part/views/nhe_part.lef build/nhe_part/views/nhe_part_SS.lib \
                         build/nhe_part/views/nhe_part_FF.lib
# The top's clock tree stage sources the island root and tree padding
# scripts that its settings name, and pads the islands to the partition's
# final clock reports.
nhe_top_10_cts_INPUTS := flow/nhe_top/island_roots.tcl flow/nhe_top/tree_padding.tcl \
                         flow/nhe_top/island_balance.tcl flow/nhe_top/cfg_balance.tcl \
                         build/nhe_part/reports/clock_17_final_full_bin.rpt \
                         build/nhe_part/reports/clock_17_final_reduced_bin.rpt
# The partition's route repair and ECO source its DFI port path script.
nhe_part_13_route_repair_INPUTS := flow/nhe_part/port_paths.tcl
nhe_part_eco_INPUTS             := flow/nhe_part/port_paths.tcl

include tools/tools.mk
include tools/sim.mk
include tools/flat.mk
include tools/ir.mk
include tools/handoff.mk
include checks/scan_shift/scan.mk

.PHONY: all synth-part synth-top place-part place-top views-part model bench early \
        check-floorplan picture-part picture-top picture-top-r12 cts route final gds views eco eco-abort eco-source switch-cover-eco clocks modes signoff \
        signoff-part signoff-top signoff-eco signoff-r11 signoff-r12 signoff-part-r12 signoff-top-r12 equiv equiv-eco r12-source r12-part r12 equiv-r12 r13-part \
        r13-source r13 equiv-r13 modes-r13 switch-cover-r13 picture-top-r13 signoff-r13 signoff-part-r13 signoff-top-r13 \
        handoff ci ci-bench ci-flow clean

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

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,nhe_part,$(corner),17_final,constraints/nhe_part_views.sdc)))
views-part: $(PART_VIEWS)
views: views-part

# The abstract comes with the slow view.
build/nhe_part/views/nhe_part.lef: build/nhe_part/views/nhe_part_SS.lib
	@test -f $@ || { echo "views: the slow view's session wrote no $@"; exit 1; }

cts: build/nhe_part/10_cts.odb build/nhe_top/10_cts.odb
route: build/nhe_part/14_detail_route.odb build/nhe_top/14_detail_route.odb
eco: build/nhe_part/eco.odb build/nhe_top/eco.odb
final: build/nhe_part/17_final.odb build/nhe_top/17_final.odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# KLayout streams the final DEF and merges the cells' layouts. The final
# stage lists the LEF and GDS files that it needs.
GDS_MERGE      := klayout -zz -r flow/common/gds_merge.py

define gds_rule
build/$(1)/final/$(1).gds: build/$(1)/17_final.odb flow/common/gds_merge.py
	$(GDS_MERGE) -rd def=build/$(1)/final/$(1).def -rd top=$(1) -rd files=build/$(1)/final/$(1).layout_files \
	    -rd out=$$@ > build/$(1)/logs/gds.out 2>&1 || { tail -20 build/$(1)/logs/gds.out; rm -f $$@; exit 1; }
	@tail -2 build/$(1)/logs/gds.out
endef
$(eval $(call gds_rule,nhe_part))
$(eval $(call gds_rule,nhe_top))

gds: build/nhe_part/final/nhe_part.gds build/nhe_top/final/nhe_top.gds

# ------------------------------------------------------------------------------
# Clock tree figures
# ------------------------------------------------------------------------------
$(foreach level,nhe_part nhe_top,$(foreach stage,10_cts 17_final,$(foreach mode,$(CLOCK_MODES),$(eval $(call clock_report_rule,$(level),$(stage),$(mode))))))
clocks: $(foreach level,nhe_part nhe_top,$(foreach mode,$(CLOCK_MODES),build/$(level)/reports/clock_17_final_$(mode).rpt))

# ------------------------------------------------------------------------------
# Slack by mode after each repair step
# ------------------------------------------------------------------------------
# The flow repairs on constraints that hold every mode at once. Each repair
# step's database is timed again in every sign-off mode at the slow and the
# fast corner, one session each, and modes_STAGE.rpt gathers their summaries.
REPORT_MODES     := full_bin reduced_bin scan_shift
REPORT_CORNERS   := SS FF
REPAIR_STAGES    := 8_repair 11_cts_repair 13_route_repair eco
MODE_REPORT_JOBS := 3

mode_reports = $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),build/$(1)/reports/mode_$(2)_$(mode)_$(corner).rpt))

$(foreach level,nhe_part nhe_top,$(foreach stage,$(REPAIR_STAGES),$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call mode_report_rule,$(level),$(stage),$(mode),$(corner)))))))

define mode_summary_rule
build/$(1)/reports/modes_$(2).rpt: $(call mode_reports,$(1),$(2))
	head -q -n 1 $$^ > $$@
	@cat $$@
endef
$(foreach level,nhe_part nhe_top,$(foreach stage,$(REPAIR_STAGES),$(eval $(call mode_summary_rule,$(level),$(stage)))))

modes: $(foreach level,nhe_part nhe_top,$(foreach stage,$(REPAIR_STAGES),build/$(level)/reports/modes_$(stage).rpt))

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

picture-top: build/nhe_top/final/nhe_top.gds flow/nhe_top/picture_routed.tcl
	@mkdir -p build/nhe_top/logs
	$(PICTURE) -log build/nhe_top/logs/picture_routed.log flow/nhe_top/picture_routed.tcl \
	    > build/nhe_top/logs/picture_routed.out 2>&1 || { tail -20 build/nhe_top/logs/picture_routed.out; exit 1; }
	@mkdir -p doc/images
	magick build/nhe_top/nhe_top_routed.png -colors 32 -define png:compression-level=9 doc/images/nhe_top_routed.png
	@ls -l doc/images/nhe_top_routed.png

picture-top-r12: build/nhe_top_r12/final/nhe_top.gds flow/nhe_top_r12/picture_routed.tcl flow/nhe_top/picture_routed.tcl
	@mkdir -p build/nhe_top_r12/logs
	$(PICTURE) -log build/nhe_top_r12/logs/picture_routed.log flow/nhe_top_r12/picture_routed.tcl \
	    > build/nhe_top_r12/logs/picture_routed.out 2>&1 || { tail -20 build/nhe_top_r12/logs/picture_routed.out; exit 1; }
	@mkdir -p doc/images
	magick build/nhe_top_r12/nhe_top_routed.png -colors 32 -define png:compression-level=9 doc/images/nhe_top_r12_routed.png
	@ls -l doc/images/nhe_top_r12_routed.png

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Release 1.3's placed levels.
check-floorplan: build/nhe_part_r13/9_detail_place.odb build/nhe_top_r13/9_detail_place.odb
	python3 checks/floorplan_check.py nhe_part --build nhe_part_r13
	python3 checks/floorplan_check.py nhe_top --build nhe_top_r13 --part-build nhe_part_r13

early: build/nhe_part_r13/9_detail_place.odb build/nhe_top_r13/9_detail_place.odb
	signoff run signoff/nhe_part_r13.toml --early build/nhe_part_r13/9_detail_place.def
	signoff run signoff/nhe_top_r13.toml --early build/nhe_top_r13/9_detail_place.def

# ------------------------------------------------------------------------------
# Models and bench
# ------------------------------------------------------------------------------
model:
	@test -x model/murphi/run.sh || { echo "model: model/murphi/run.sh is missing"; exit 1; }
	model/murphi/run.sh

# The whole testbench of release 1.3, in its patched copy of the sources.
bench: $(R13_SRC)/patched
	@test -x $(R13_SRC)/tb/run_bench.sh || { echo "bench: $(R13_SRC)/tb/run_bench.sh is missing"; exit 1; }
	$(R13_SRC)/tb/run_bench.sh

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
KIT_SLOW_LIBS  := $(shell echo 'source flow/kit.tcl; puts [concat [kit_libs SS] $$macro_libs]' | tclsh)
TOP_SCAN_FEEDS := u_part0.scan_in=scan_in[3:0] u_part1.scan_in=scan_in[7:4] \
                  u_part2.scan_in=scan_in[11:8] u_part3.scan_in=scan_in[15:12]
$(eval $(call equiv_rule,nhe_part,ck_ch clk_bd scan_clk,rst_ch_n=0,,$(KIT_SLOW_LIBS),scan_en=0 scan_mode=0,,sdc=$(PART_SDC) $(if $(KEY_LANES),key_lanes=$(KEY_LANES)),free))
$(eval $(call equiv_rule,nhe_top,ck_ch0 ck_ch1 ck_ch2 ck_ch3 clk_bd clk_cfg scan_clk,rst_bd_n=0 rst_cfg_n=0 rst_ch0_n=0 rst_ch1_n=0 rst_ch2_n=0 rst_ch3_n=0,nhe_part,$(KIT_SLOW_LIBS) build/nhe_part/views/nhe_part_SS.lib,scan_en=0 scan_mode=0,$(TOP_SCAN_FEEDS),sdc=$(TOP_SDC) blackbox=nhe_part views=build/nhe_part/views/nhe_part_SS.lib,dont_care))

$(eval $(call equiv_rule,nhe_top_eco,ck_ch0 ck_ch1 ck_ch2 ck_ch3 clk_bd clk_cfg scan_clk,rst_bd_n=0 rst_cfg_n=0 rst_ch0_n=0 rst_ch1_n=0 rst_ch2_n=0 rst_ch3_n=0,nhe_part,$(KIT_SLOW_LIBS) build/nhe_part/views/nhe_part_SS.lib,scan_en=0 scan_mode=0,$(TOP_SCAN_FEEDS),sdc=$(TOP_SDC) blackbox=nhe_part views=build/nhe_part/views/nhe_part_SS.lib,dont_care,nhe_top))

equiv: build/nhe_part/reports/equiv.rpt build/nhe_top/reports/equiv.rpt
equiv-eco: build/nhe_top_eco/reports/equiv.rpt

# ------------------------------------------------------------------------------
# Release 1.1: software abort ECO on the released top
# ------------------------------------------------------------------------------
# Release 1.1 is release 1.0 with the patch in eco/ applied to a copy of the
# RTL, model and bench. Its top is the released top's final database taking
# on the patched RTL's netlist, placed and routed as an ECO. The partition,
# the FIFOs, the grid and the outline stay as released, and every rule above
# still builds release 1.0 unchanged.
ECO_PATCH      := eco/software_abort.patch
ECO_SRC        := build/eco/src
ECO_DESIGN     := build/eco/design.json
ECO_STAGES     := 1_netlist eco 17_final

$(ECO_SRC)/patched: $(ECO_PATCH) design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.sh tb/*.f tb/cells/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

$(ECO_DESIGN): $(ECO_SRC)/patched eco/design_json.py
	python3 eco/design_json.py $(ECO_SRC) > $@.tmp
	mv $@.tmp $@

eco-source: $(ECO_DESIGN)

# The patched bench's file list, for the switch cover run of release 1.1.
build/eco/bench.f: $(ECO_SRC)/patched
	sed -E -e 's#^-y (rtl|tb/cells)$$#-y $(ECO_SRC)/\1#' -e 's#^(rtl|model|tb)/#$(ECO_SRC)/\1/#' \
	    $(ECO_SRC)/tb/bench.f > $@

switch-cover-eco: build/eco/bench.f checks/switch_cover.sh
	TEST=soft_abort checks/switch_cover.sh build/switch_cover_eco build/eco/bench.f

# Synthesis of the patched RTL, which is also the netlist that equivalence
# proves the ECO's layout against.
nhe_top_eco_SYNTH_INPUTS := build/nhe_part/views/nhe_part_SS.lib
$(eval $(call synth_rule,nhe_top_eco,$(ECO_DESIGN),$(TOP_SDC),$(TOP_THREADS),blackbox=nhe_part views=build/nhe_part/views/nhe_part_SS.lib,nhe_top))

# The netlist that the layout takes on: the synthesized one with the released
# scan flops, enables and chains, and each new register stitched in beside a
# released one of its unit.
build/nhe_top_eco/synth/nhe_top_eco_scan.v: build/nhe_top_eco/synth/nhe_top_eco.v build/nhe_top/17_final.odb \
                                            flow/nhe_top_eco/eco_netlist.py
	python3 flow/nhe_top_eco/eco_netlist.py $< build/nhe_top/final/nhe_top.v $@.tmp
	mv $@.tmp $@

nhe_top_eco_LAYOUT_INPUTS    := build/nhe_top/17_final.odb build/nhe_top_eco/synth/nhe_top_eco_scan.v \
                                flow/nhe_top/settings.tcl $(nhe_top_LAYOUT_INPUTS)
nhe_top_eco_1_netlist_INPUTS := flow/nhe_top_eco/cell_changes.tcl
nhe_top_eco_eco_INPUTS       := flow/nhe_top_eco/cell_changes.tcl
$(call level_stages,nhe_top_eco,$(ECO_STAGES))

build/nhe_top_eco/final/nhe_top.gds: build/nhe_top_eco/17_final.odb flow/common/gds_merge.py
	$(GDS_MERGE) -rd def=build/nhe_top_eco/final/nhe_top.def -rd top=nhe_top \
	    -rd files=build/nhe_top_eco/final/nhe_top.layout_files -rd out=$@ \
	    > build/nhe_top_eco/logs/gds.out 2>&1 || { tail -20 build/nhe_top_eco/logs/gds.out; rm -f $@; exit 1; }
	@tail -2 build/nhe_top_eco/logs/gds.out

$(foreach mode,$(CLOCK_MODES),$(eval $(call clock_report_rule,nhe_top_eco,17_final,$(mode))))

eco-abort: build/nhe_top_eco/final/nhe_top.gds

# ------------------------------------------------------------------------------
# Release 1.2: power recovery, a new layout of both levels
# ------------------------------------------------------------------------------
# Release 1.2 is release 1.1 with the power patch in eco/ applied after its
# own patch, to a copy of the RTL, model and bench. The power patch may
# change RTL files alone: the bench, the model and the bench lists stay as
# release 1.1 has them, so make stops on a patch that names any other file.
# Both levels are laid out anew from the patched RTL, in folders of their
# own, with the released floorplans, grids and pins.
R12_PATCH      := eco/power_recovery.patch
R12_SRC        := build/r12/src
R12_PART       := build/r12/nhe_part.json
R12_TOP        := build/r12/nhe_top.json
R12_PART_VIEWS := $(foreach corner,$(VIEW_CORNERS),build/nhe_part_r12/views/nhe_part_$(corner).lib)

$(R12_SRC)/patched: $(ECO_PATCH) $(R12_PATCH) design.json designs/nhe_part.json \
                    $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.sh tb/*.f tb/cells/*.sv)
	@outside=$$(sed -n 's#^+++ b/##p; s#^--- a/##p' $(R12_PATCH) | grep -v '^rtl/[a-z0-9_]*\.sv$$' | sort -u); \
	if [ -n "$$outside" ]; then echo "r12: $(R12_PATCH) changes files other than RTL: $$outside"; exit 1; fi
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r rtl tb model design.json $(R12_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(R12_SRC) < $(ECO_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(R12_SRC) < $(R12_PATCH)
	touch $@

$(R12_TOP): $(R12_SRC)/patched eco/release_design.py
	python3 eco/release_design.py $(R12_SRC) $(R12_SRC)/design.json flow/nhe_top_r12/settings.tcl > $@.tmp
	mv $@.tmp $@

$(R12_PART): $(R12_SRC)/patched eco/release_design.py designs/nhe_part.json
	python3 eco/release_design.py $(R12_SRC) designs/nhe_part.json flow/nhe_part_r12/settings.tcl \
	    $(R12_SRC)/design.json > $@.tmp
	mv $@.tmp $@

r12-source: $(R12_PART) $(R12_TOP)

# Synthesis of both levels from the patched copy
$(eval $(call synth_rule,nhe_part_r12,$(R12_PART),$(PART_SDC),$(PART_THREADS),,nhe_part))
nhe_top_r12_SYNTH_INPUTS := build/nhe_part_r12/views/nhe_part_SS.lib
$(eval $(call synth_rule,nhe_top_r12,$(R12_TOP),$(TOP_SDC),$(TOP_THREADS),blackbox=nhe_part views=build/nhe_part_r12/views/nhe_part_SS.lib,nhe_top))

# Layout. Each stage also depends on the released level's settings, which
# release 1.2's settings take on, and on the released stage script that
# its own stage sources where the step is unchanged.
$(foreach level,nhe_part nhe_top,$(foreach stage,$(PART_STAGES) views clock_report flat_timing ir_check,\
    $(eval $(level)_r12_$(stage)_INPUTS += flow/$(level)/settings.tcl \
        $(if $(shell grep -s 'source flow/$(level)/$(stage).tcl' flow/$(level)_r12/$(stage).tcl),flow/$(level)/$(stage).tcl))))
nhe_part_r12_6_pins_INPUTS          += build/nhe_part/6_pins.odb
nhe_top_r12_6_pins_INPUTS           += build/nhe_top/6_pins.odb
nhe_part_r12_13_route_repair_INPUTS += flow/nhe_part/port_paths.tcl
nhe_part_r12_eco_INPUTS             += flow/nhe_part/port_paths.tcl
nhe_part_r12_VIEW_INPUTS            := $(nhe_part_r12_views_INPUTS)
nhe_top_r12_LAYOUT_INPUTS := build/nhe_part_r12/views/nhe_part.lef build/nhe_part_r12/views/nhe_part_SS.lib \
                             build/nhe_part_r12/views/nhe_part_FF.lib
nhe_top_r12_10_cts_INPUTS += flow/nhe_top/island_roots.tcl flow/nhe_top/tree_padding.tcl \
                             flow/nhe_top/island_balance.tcl flow/nhe_top/cfg_balance.tcl \
                             build/nhe_part_r12/reports/clock_17_final_full_bin.rpt \
                             build/nhe_part_r12/reports/clock_17_final_reduced_bin.rpt
# Sign-off's extractor is OpenROAD's, which reads some hold paths up to
# 5 ps tighter than the router's own. The fill stage's DEF is extracted by
# it, and the last repair starts on that file.
EXTRACT        := openroad -no_init -no_splash -threads 4 -exit

define signoff_spef_rule
build/$(1)/16_fill.spef: build/$(1)/16_fill.odb flow/common/parasitics.tcl
	PARASITICS_LEVEL=$(1) PARASITICS_STAGE=16_fill $(EXTRACT) -log build/$(1)/logs/16_fill_spef.log \
	    flow/common/parasitics.tcl > build/$(1)/logs/16_fill_spef.out 2>&1 || { tail -20 build/$(1)/logs/16_fill_spef.out; exit 1; }
endef
$(foreach level,nhe_part_r12 nhe_top_r12,$(eval $(call signoff_spef_rule,$(level)))$(eval $(level)_eco_INPUTS += build/$(level)/16_fill.spef))

$(call level_stages,nhe_part_r12,$(PART_STAGES))
$(call level_stages,nhe_top_r12,$(TOP_STAGES))

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,nhe_part_r12,$(corner),17_final,constraints/nhe_part_views.sdc,nhe_part)))
build/nhe_part_r12/views/nhe_part.lef: build/nhe_part_r12/views/nhe_part_SS.lib
	@test -f $@ || { echo "views: the slow view's session wrote no $@"; exit 1; }

$(foreach level,nhe_part_r12 nhe_top_r12,$(foreach stage,10_cts 17_final,$(foreach mode,$(CLOCK_MODES),$(eval $(call clock_report_rule,$(level),$(stage),$(mode))))))

define r12_gds_rule
build/$(1)_r12/final/$(1).gds: build/$(1)_r12/17_final.odb flow/common/gds_merge.py
	$(GDS_MERGE) -rd def=build/$(1)_r12/final/$(1).def -rd top=$(1) -rd files=build/$(1)_r12/final/$(1).layout_files \
	    -rd out=$$@ > build/$(1)_r12/logs/gds.out 2>&1 || { tail -20 build/$(1)_r12/logs/gds.out; rm -f $$@; exit 1; }
	@tail -2 build/$(1)_r12/logs/gds.out
endef
$(eval $(call r12_gds_rule,nhe_part))
$(eval $(call r12_gds_rule,nhe_top))

# Equivalence of both final netlists with the patched RTL
$(eval $(call equiv_rule,nhe_part_r12,ck_ch clk_bd scan_clk,rst_ch_n=0,,$(KIT_SLOW_LIBS),scan_en=0 scan_mode=0,,sdc=$(PART_SDC),free,nhe_part))
$(eval $(call equiv_rule,nhe_top_r12,ck_ch0 ck_ch1 ck_ch2 ck_ch3 clk_bd clk_cfg scan_clk,rst_bd_n=0 rst_cfg_n=0 rst_ch0_n=0 rst_ch1_n=0 rst_ch2_n=0 rst_ch3_n=0,nhe_part,$(KIT_SLOW_LIBS) build/nhe_part_r12/views/nhe_part_SS.lib,scan_en=0 scan_mode=0,$(TOP_SCAN_FEEDS),sdc=$(TOP_SDC) blackbox=nhe_part views=build/nhe_part_r12/views/nhe_part_SS.lib,dont_care,nhe_top))
equiv-r12: build/nhe_part_r12/reports/equiv.rpt build/nhe_top_r12/reports/equiv.rpt

r12-part: build/nhe_part_r12/final/nhe_part.gds $(R12_PART_VIEWS)
r12: r12-part build/nhe_top_r12/final/nhe_top.gds \
     $(foreach level,nhe_part_r12 nhe_top_r12,$(foreach mode,$(CLOCK_MODES),build/$(level)/reports/clock_17_final_$(mode).rpt))

# ------------------------------------------------------------------------------
# Release 1.3: status repair and clock trees at the fixed insertions
# ------------------------------------------------------------------------------
# Release 1.3 is release 1.2 with the status patch in eco/ applied after
# the other two. The patch changes the top's RTL, and adds to the bench and
# the model, so make stops on a patch that names another file, removes a
# line of a bench source or touches the partition's RTL. The partition
# keeps release 1.2's netlist, floorplan and placement, and takes a clock
# tree that clocks its DFI capture registers ahead of the others. The top
# is laid out anew from the patched RTL around it, with its clock trees
# built to the fixed insertions.
R13_PATCH      := eco/status_keep.patch
R13_SRC        := build/r13/src
R13_PART       := build/r13/nhe_part.json
R13_TOP        := build/r13/nhe_top.json

$(R13_SRC)/patched: $(ECO_PATCH) $(R12_PATCH) $(R13_PATCH) design.json designs/nhe_part.json \
                    $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.sh tb/*.f tb/cells/*.sv)
	@outside=$$(sed -n 's#^+++ b/##p; s#^--- a/##p' $(R13_PATCH) | grep -Ev '^(rtl|tb|model)/[a-z0-9_]*\.(sv|sh)$$|^design\.json$$' | sort -u); \
	if [ -n "$$outside" ]; then echo "r13: $(R13_PATCH) changes other files: $$outside"; exit 1; fi
	@removed=$$(awk '/^\+\+\+ b\//{bench = ($$2 ~ /^b\/tb\/.*\.sv$$/)} bench && /^-[^-]/' $(R13_PATCH) | head -3); \
	if [ -n "$$removed" ]; then echo "r13: $(R13_PATCH) removes bench lines: $$removed"; exit 1; fi
	@partition=$$(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/nhe_part.json \
	    | grep -Fx -f - <(sed -n 's#^+++ b/##p' $(R13_PATCH))); \
	if [ -n "$$partition" ]; then echo "r13: $(R13_PATCH) changes the partition's RTL: $$partition"; exit 1; fi
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	cp -r rtl tb model design.json $(R13_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(R13_SRC) < $(ECO_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(R13_SRC) < $(R12_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(R13_SRC) < $(R13_PATCH)
	ln -s $(CURDIR)/macros $(R13_SRC)/macros
	touch $@

$(R13_TOP): $(R13_SRC)/patched eco/release_design.py
	python3 eco/release_design.py $(R13_SRC) $(R13_SRC)/design.json flow/nhe_top_r13/settings.tcl > $@.tmp
	mv $@.tmp $@

$(R13_PART): $(R13_SRC)/patched eco/release_design.py designs/nhe_part.json
	python3 eco/release_design.py $(R13_SRC) designs/nhe_part.json flow/nhe_part_r13/settings.tcl \
	    $(R13_SRC)/design.json > $@.tmp
	mv $@.tmp $@

r13-source: $(R13_PART) $(R13_TOP)

# The patched bench's file list, for the switch cover run of release 1.3.
build/r13/bench.f: $(R13_SRC)/patched
	sed -E -e 's#^-y (rtl|tb/cells)$$#-y $(R13_SRC)/\1#' -e 's#^(rtl|model|tb)/#$(R13_SRC)/\1/#' \
	    $(R13_SRC)/tb/bench.f > $@

switch-cover-r13: build/r13/bench.f checks/switch_cover.sh
	checks/switch_cover.sh build/switch_cover_r13 build/r13/bench.f

# Synthesis of both levels from the patched copy
R13_PART_VIEWS := $(foreach corner,$(VIEW_CORNERS),build/nhe_part_r13/views/nhe_part_$(corner).lib)
$(eval $(call synth_rule,nhe_part_r13,$(R13_PART),$(PART_SDC),$(PART_THREADS),,nhe_part))
nhe_top_r13_SYNTH_INPUTS := build/nhe_part_r13/views/nhe_part_SS.lib
$(eval $(call synth_rule,nhe_top_r13,$(R13_TOP),$(TOP_SDC),$(TOP_THREADS),blackbox=nhe_part views=build/nhe_part_r13/views/nhe_part_SS.lib,nhe_top))

# Partition layout. Each stage also depends on the settings that release
# 1.3's take on, and on the released stage script that its own stage sources.
$(foreach stage,$(PART_STAGES) views clock_report ir_check,\
    $(eval nhe_part_r13_$(stage)_INPUTS += flow/nhe_part_r12/settings.tcl flow/nhe_part/settings.tcl \
        $(if $(shell grep -s 'source flow/nhe_part/$(stage).tcl' flow/nhe_part_r13/$(stage).tcl),flow/nhe_part/$(stage).tcl)))
nhe_part_r13_6_pins_INPUTS          += build/nhe_part/6_pins.odb
nhe_part_r13_13_route_repair_INPUTS += flow/nhe_part/port_paths.tcl
nhe_part_r13_eco_INPUTS             += flow/nhe_part/port_paths.tcl
nhe_part_r13_VIEW_INPUTS            := $(nhe_part_r13_views_INPUTS)
$(eval $(call signoff_spef_rule,nhe_part_r13))
nhe_part_r13_eco_INPUTS += build/nhe_part_r13/16_fill.spef

$(call level_stages,nhe_part_r13,$(PART_STAGES))

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,nhe_part_r13,$(corner),17_final,constraints/nhe_part_views.sdc,nhe_part)))
build/nhe_part_r13/views/nhe_part.lef: build/nhe_part_r13/views/nhe_part_SS.lib
	@test -f $@ || { echo "views: the slow view's session wrote no $@"; exit 1; }

$(foreach stage,10_cts 17_final,$(foreach mode,$(CLOCK_MODES),$(eval $(call clock_report_rule,nhe_part_r13,$(stage),$(mode)))))

build/nhe_part_r13/final/nhe_part.gds: build/nhe_part_r13/17_final.odb flow/common/gds_merge.py
	$(GDS_MERGE) -rd def=build/nhe_part_r13/final/nhe_part.def -rd top=nhe_part \
	    -rd files=build/nhe_part_r13/final/nhe_part.layout_files -rd out=$@ \
	    > build/nhe_part_r13/logs/gds.out 2>&1 || { tail -20 build/nhe_part_r13/logs/gds.out; rm -f $@; exit 1; }
	@tail -2 build/nhe_part_r13/logs/gds.out

r13-part: build/nhe_part_r13/final/nhe_part.gds $(R13_PART_VIEWS)

# Top layout. Each stage also depends on the settings that release 1.3's
# take on, and on the released stage script that its own stage sources.
$(foreach stage,$(TOP_STAGES) eco_clocks eco_ports views clock_report flat_timing ir_check,\
    $(eval nhe_top_r13_$(stage)_INPUTS += flow/nhe_top_r12/settings.tcl flow/nhe_top/settings.tcl \
        $(if $(shell grep -s 'source flow/nhe_top/$(stage).tcl' flow/nhe_top_r13/$(stage).tcl),flow/nhe_top/$(stage).tcl)))
nhe_top_r13_6_pins_INPUTS += build/nhe_top/6_pins.odb
nhe_top_r13_LAYOUT_INPUTS := build/nhe_part_r13/views/nhe_part.lef build/nhe_part_r13/views/nhe_part_SS.lib \
                             build/nhe_part_r13/views/nhe_part_FF.lib
nhe_top_r13_10_cts_INPUTS += flow/nhe_top/island_roots.tcl flow/nhe_top_r13/tree_padding.tcl \
                             flow/nhe_top_r13/insertion_trees.tcl flow/nhe_top/island_balance.tcl \
                             flow/nhe_top/cfg_balance.tcl \
                             build/nhe_part_r13/reports/clock_17_final_full_bin.rpt \
                             build/nhe_part_r13/reports/clock_17_final_reduced_bin.rpt

# The reduced bin's clock offsets and the DFI inputs' port stage follow the
# fill on the routed top, ahead of the hold and slew repair. The port stage
# reads flat timing's and the top's DFI port tables of the clock-offset
# stage, and the repair starts on sign-off's extraction of the port stage.
R13_TOP_STAGES := $(PLACE_STAGES) $(filter-out eco 17_final,$(ROUTE_STAGES)) eco_clocks eco_ports eco 17_final
nhe_top_r13_eco_ports_INPUTS  += $(R13_PORT_TABLES)
nhe_top_r13_eco_INPUTS        += build/nhe_top_r13/eco_ports.spef

build/nhe_top_r13/eco_ports.spef: build/nhe_top_r13/eco_ports.odb flow/common/parasitics.tcl
	PARASITICS_LEVEL=nhe_top_r13 PARASITICS_STAGE=eco_ports $(EXTRACT) -log build/nhe_top_r13/logs/eco_ports_spef.log \
	    flow/common/parasitics.tcl > build/nhe_top_r13/logs/eco_ports_spef.out 2>&1 \
	    || { tail -20 build/nhe_top_r13/logs/eco_ports_spef.out; exit 1; }
$(call level_stages,nhe_top_r13,$(R13_TOP_STAGES))

$(foreach stage,10_cts 17_final,$(foreach mode,$(CLOCK_MODES),$(eval $(call clock_report_rule,nhe_top_r13,$(stage),$(mode)))))

build/nhe_top_r13/final/nhe_top.gds: build/nhe_top_r13/17_final.odb flow/common/gds_merge.py
	$(GDS_MERGE) -rd def=build/nhe_top_r13/final/nhe_top.def -rd top=nhe_top \
	    -rd files=build/nhe_top_r13/final/nhe_top.layout_files -rd out=$@ \
	    > build/nhe_top_r13/logs/gds.out 2>&1 || { tail -20 build/nhe_top_r13/logs/gds.out; rm -f $@; exit 1; }
	@tail -2 build/nhe_top_r13/logs/gds.out

picture-top-r13: build/nhe_top_r13/final/nhe_top.gds flow/nhe_top_r13/picture_routed.tcl flow/nhe_top/picture_routed.tcl
	@mkdir -p build/nhe_top_r13/logs
	$(PICTURE) -log build/nhe_top_r13/logs/picture_routed.log flow/nhe_top_r13/picture_routed.tcl \
	    > build/nhe_top_r13/logs/picture_routed.out 2>&1 || { tail -20 build/nhe_top_r13/logs/picture_routed.out; exit 1; }
	@mkdir -p doc/images
	magick build/nhe_top_r13/nhe_top_routed.png -colors 32 -define png:compression-level=9 doc/images/nhe_top_r13_routed.png
	@ls -l doc/images/nhe_top_r13_routed.png

# Equivalence of both final netlists with the patched RTL
$(eval $(call equiv_rule,nhe_part_r13,ck_ch clk_bd scan_clk,rst_ch_n=0,,$(KIT_SLOW_LIBS),scan_en=0 scan_mode=0,,sdc=$(PART_SDC),free,nhe_part))
$(eval $(call equiv_rule,nhe_top_r13,ck_ch0 ck_ch1 ck_ch2 ck_ch3 clk_bd clk_cfg scan_clk,rst_bd_n=0 rst_cfg_n=0 rst_ch0_n=0 rst_ch1_n=0 rst_ch2_n=0 rst_ch3_n=0,nhe_part,$(KIT_SLOW_LIBS) build/nhe_part_r13/views/nhe_part_SS.lib,scan_en=0 scan_mode=0,$(TOP_SCAN_FEEDS),sdc=$(TOP_SDC) blackbox=nhe_part views=build/nhe_part_r13/views/nhe_part_SS.lib,dont_care,nhe_top))
equiv-r13: build/nhe_part_r13/reports/equiv.rpt build/nhe_top_r13/reports/equiv.rpt

# Slack by mode after each repair step, for release 1.3's two levels, with
# the released levels' constraints
nhe_part_r13_STEM := nhe_part
nhe_top_r13_STEM  := nhe_top
$(foreach level,nhe_part_r13 nhe_top_r13,$(foreach stage,$(REPAIR_STAGES),$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call mode_report_rule,$(level),$(stage),$(mode),$(corner)))))))
$(foreach level,nhe_part_r13 nhe_top_r13,$(foreach stage,$(REPAIR_STAGES),$(eval $(call mode_summary_rule,$(level),$(stage)))))
modes-r13: $(foreach level,nhe_part_r13 nhe_top_r13,$(foreach stage,$(REPAIR_STAGES),build/$(level)/reports/modes_$(stage).rpt))

r13: r13-part build/nhe_top_r13/final/nhe_top.gds \
     $(foreach level,nhe_part_r13 nhe_top_r13,$(foreach mode,$(CLOCK_MODES),build/$(level)/reports/clock_17_final_$(mode).rpt))

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# One whole run at a time: each takes most of the machine's memory.
# Each run writes its figures to runs/signoff.csv, which is committed, so
# the next run is compared with them.
signoff-part: build/nhe_part/final/nhe_part.gds views-part
	signoff run signoff/nhe_part.toml -j 8 --record --out build/signoff/nhe_part

signoff-top: build/nhe_top/final/nhe_top.gds
	signoff run signoff/nhe_top.toml -j 8 --record --out build/signoff/nhe_top

signoff-eco: build/nhe_top_eco/final/nhe_top.gds $(ECO_DESIGN)
	signoff run signoff/nhe_top_eco.toml -j 8 --record --out build/signoff/nhe_top_eco

signoff-part-r12: build/nhe_part_r12/final/nhe_part.gds $(R12_PART_VIEWS) $(R12_PART)
	signoff run signoff/nhe_part_r12.toml -j 8 --record --out build/signoff/nhe_part_r12

signoff-top-r12: build/nhe_top_r12/final/nhe_top.gds $(R12_TOP)
	signoff run signoff/nhe_top_r12.toml -j 8 --record --out build/signoff/nhe_top_r12

signoff-part-r13: build/nhe_part_r13/final/nhe_part.gds $(R13_PART_VIEWS) $(R13_PART)
	signoff run signoff/nhe_part_r13.toml -j 8 --record --out build/signoff/nhe_part_r13

signoff-top-r13: build/nhe_top_r13/final/nhe_top.gds $(R13_TOP)
	signoff run signoff/nhe_top_r13.toml -j 8 --record --out build/signoff/nhe_top_r13

# Releases 1.0 to 1.2 build and sign off with the targets below at the
# commit that the README names. Their rules stay for reference, and make
# signoff, handoff and ci take release 1.3 alone.
signoff-r11: gds views clocks eco-abort
	python3 checks/flow_check.py nhe_part nhe_top
	$(MAKE) signoff-part
	$(MAKE) signoff-top
	$(MAKE) signoff-eco
	$(MAKE) -k checks scan-shift xcheck flat-timing fixed-insertion ir-check \
	    checks-eco scan-shift-eco xcheck-eco flat-timing-eco fixed-insertion-eco ir-check-eco

signoff-r12: r12
	python3 checks/flow_check.py nhe_part_r12 nhe_top_r12
	$(MAKE) signoff-part-r12
	$(MAKE) signoff-top-r12
	$(MAKE) -k checks-r12 scan-shift-r12 xcheck-r12 flat-timing-r12 fixed-insertion-r12 ir-check-r12

# Release 1.3: both levels, then the project's own checks on them.
signoff-r13: r13
	python3 checks/flow_check.py nhe_part_r13 nhe_top_r13
	$(MAKE) signoff-part-r13
	$(MAKE) signoff-top-r13
	$(MAKE) -k checks-r13 scan-shift-r13 xcheck-r13 flat-timing-r13 fixed-insertion-r13 ir-check-r13

signoff: signoff-r13

include checks/checks.mk

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, abstract, netlists, parasitics, constraints of each mode and timing
# views of each mode and corner, for both levels of release 1.3, from the
# final layouts.
handoff: $(HANDOFF_FILES)
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The sign-off command's source checks and the flow run side by side: the
# first takes four threads, the flow the partition's eight.
ci:
	@mkdir -p build/ci
	$(MAKE) r13-source
	$(MAKE) -j2 ci-bench ci-flow
	$(MAKE) check-floorplan
	$(MAKE) early

# Lock, design, bench, coverage and mutants on release 1.3's sources, both
# levels. Each log is kept whole in build/ci and only its verdict is
# printed, since it runs beside the flow.
ci-bench: $(R13_PART) $(R13_TOP)
	@mkdir -p build/ci
	signoff run signoff/nhe_part_r13.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_part \
	    > build/ci/signoff_part.log 2>&1 || { tail -40 build/ci/signoff_part.log; exit 1; }
	@tail -3 build/ci/signoff_part.log
	signoff run signoff/nhe_top_r13.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_top \
	    > build/ci/signoff_top.log 2>&1 || { tail -40 build/ci/signoff_top.log; exit 1; }
	@tail -3 build/ci/signoff_top.log

# The flow at full size through detailed routing and the final files of
# release 1.3's two levels, the routed results held to signoff/pending,
# each repair step timed in every mode, and the final netlists proved equal
# to the RTL. Release 1.0's partition and its top's pin stage come first:
# they are the source of the released pins, outline and timing view that
# the later releases keep. The layout stages run one at a time at their own
# thread counts, the mode reports three at a time, and the two proofs side
# by side.
ci-flow:
	$(MAKE) -j1 build/nhe_part/17_final.odb views-part build/nhe_top/6_pins.odb
	$(MAKE) -j1 build/nhe_part_r13/17_final.odb $(R13_PART_VIEWS) build/nhe_top_r13/17_final.odb
	python3 checks/flow_check.py nhe_part_r13 nhe_top_r13
	$(MAKE) -j$(MODE_REPORT_JOBS) modes-r13
	$(MAKE) -j2 equiv-r13

clean:
	rm -rf build/nhe_part build/nhe_top build/nhe_top_eco build/nhe_part_r12 build/nhe_top_r12 build/nhe_part_r13 build/nhe_top_r13 \
	    build/eco build/r12 build/r13
