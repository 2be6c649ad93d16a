# ==============================================================================
# kit.tcl : ASAP7 views common to every level
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit folders
# ------------------------------------------------------------------------------
set kit_dir      /opt/orfs/flow/platforms/asap7
set kit_lib_dir  $kit_dir/lib/NLDM
set kit_lef_dir  $kit_dir/lef

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------
# RVT comes first, so flops and clock buffers are RVT. LVT and SLVT are
# there for speed, with SLVT held to 32% of cells.
set vt_flavours  {R L SL}

# ------------------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------------------
proc kit_libs {corner} {
    global kit_lib_dir vt_flavours
    set libs {}
    foreach vt $vt_flavours {
        set tag ${vt}VT
        lappend libs $kit_lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
        lappend libs $kit_lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
        lappend libs $kit_lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
        lappend libs $kit_lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz
        lappend libs $kit_lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz
    }
    return $libs
}

# The SRAMs have one typical view, used at every corner.
set macro_libs [list \
    $kit_lib_dir/fakeregfile_128x64.lib \
    $kit_lib_dir/fakeregfile_64x64.lib]

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
set tech_lef     $kit_lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach vt $vt_flavours {
    lappend cell_lefs $kit_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list \
    $kit_lef_dir/fakeregfile_128x64.lef \
    $kit_lef_dir/fakeregfile_64x64.lef]

set kit_rc       $kit_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
# The SRAMs come with no layout; the merge leaves them empty by name.
set cell_gds     {}
foreach vt $vt_flavours {
    lappend cell_gds $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set gds_allow_empty {fake.*}
set gds_tech        $kit_dir/KLayout/asap7.lyt

# ------------------------------------------------------------------------------
# Cells kept out of synthesis and repair
# ------------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have no scan twin, and clock gates come only from the
# RTL wrappers. The fractional drive strengths are barred as the kit's own
# flow bars them.
set dont_use_cells {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

# Scan flops come only from the swap after the floorplan.
set synth_dont_use_cells [concat $dont_use_cells {SDF*_ASAP7_75t_*}]

# ------------------------------------------------------------------------------
# Special cells
# ------------------------------------------------------------------------------
set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_high     {TIEHIx1_ASAP7_75t_R H}
set tie_low      {TIELOx1_ASAP7_75t_R L}
set site_name    asap7sc7p5t

# ------------------------------------------------------------------------------
# Layout tool hooks
# ------------------------------------------------------------------------------
# Steps that OpenROAD has no single command for are procs kept with the
# tool rules.
source tools/layout_hooks.tcl
