# ==============================================================================
# 6_pins.tcl : pins at release 1.1's places
# ==============================================================================

source flow/nhe_part_r13/settings.tcl
source flow/nhe_part/6_pins.tcl

# ------------------------------------------------------------------------------
# Released pins
# ------------------------------------------------------------------------------
source flow/common/released_pins.tcl

write_db  $build_dir/6_pins.odb
write_def $build_dir/6_pins.def
