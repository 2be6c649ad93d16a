# ==============================================================================
# 1_netlist.tcl : new netlist taken on by the released layout
# ==============================================================================

source flow/nhe_top_eco/settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------------------
# Released top
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
set from_stage 17_final
set eco_dir $build_dir
set build_dir $released_dir
source flow/common/open_stage.tcl
set build_dir $eco_dir
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Every released cell keeps its place. Fillers give way where a new cell
# needs room.
source flow/nhe_top_eco/cell_changes.tcl
write_cell_places $block $report_dir/released_cells.txt
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match FILLER* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------
# The hand-placed clock cells are dont_touch, which the netlist change
# refuses even where it leaves them as they are. They are freed for the
# change and held again after it, and the count below fails the stage if
# one of them changed.
set hand_cells {}
foreach pattern $hand_cell_patterns {
    foreach cell [get_cells -quiet $pattern] {
        lappend hand_cells [get_full_name $cell]
    }
}
unset_dont_touch [get_cells $hand_cells]

layout_follow_edits
set changed_nets [layout_take_netlist nhe_top $eco_netlist]
read_sdc $flow_sdc
set_dont_touch [get_cells $hand_cells]
puts "eco: $changed_nets nets change their pins"

# ------------------------------------------------------------------------------
# New cells placed and changed nets routed
# ------------------------------------------------------------------------------
set result [layout_follow_edits -detailed \
    -route_args [list -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer] \
    -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules]]
puts "eco: $result"

# ------------------------------------------------------------------------------
# What changed
# ------------------------------------------------------------------------------
report_cell_changes $block $report_dir/released_cells.txt $hand_cells

write_db $build_dir/1_netlist.odb
