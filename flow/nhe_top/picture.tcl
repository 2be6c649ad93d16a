# ==============================================================================
# picture.tcl : image of the placed top level
# ==============================================================================

source flow/nhe_top/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $part_lef]] {
    read_lef $lef
}
read_def $build_dir/9_detail_place.def

# Rails and nets hide the cells, so only cells, macros and pins are drawn.

save_image -width $picture_width \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $build_dir/nhe_top_placed.png
