# ==============================================================================
# picture_routed.tcl : image of the routed top level
# ==============================================================================

source flow/nhe_top/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $part_lef]] {
    read_lef $lef
}
read_def $build_dir/final/nhe_top.def

# The supply grid above M6 covers the die, so only signal routing, cells and
# macros are drawn.
save_image -width $picture_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build_dir/nhe_top_routed.png
