# ==============================================================================
# settings.tcl : release 1.3 partition layout settings
# ==============================================================================

# Release 1.3's partition keeps release 1.2's netlist, floorplan, pins and
# placement, and builds in a folder of its own. Its DFI chains are laid out
# anew with less delay at SS for their delay at FF (Tomato-NHE
# Specification, sections 9.1 and 17.5).
set build_name nhe_part_r13
source flow/nhe_part_r12/settings.tcl

# ------------------------------------------------------------------------------
# DFI capture paths
# ------------------------------------------------------------------------------
# Each DFI input reaches its capture register through buffers alone, and
# hold delay there costs about twice its hold at FF in setup at SS. Release
# 1.2's chains carried one delay cell each, whose slow-to-fast ratio is the
# highest of the buffers. Before routing, each chain's delay cells go and
# SLVT buffers pad it again. Every cell of a chain and the capture register
# stay SLVT, and the capture register may take SDFHx2, whose hold and setup
# times sum lower than SDFHx1's. The chains are evened out with a little
# more hold in hand than setup; the top's DFI port stage then adds hold
# delay to each input that flat timing reads short (Tomato-NHE
# Specification, section 17.5).
set port_path_stripped      {HB*}
set port_path_flavours      {SL}
set port_path_capture_sizes {SDFHx1 SDFHx2}
set port_path_hold_margin   9
set port_path_setup_margin  7
