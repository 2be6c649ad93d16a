# ==============================================================================
# equiv_stages.tcl : synthesis stages as hints for eqcheck
# ==============================================================================

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------
# The first word is the stages folder; the rest are the words of synth.tcl,
# with out= pointing away from the flow's own synthesis folder.
if {[llength $argv] < 2} {
    error "equiv_stages.tcl: a stages folder and the words of synth.tcl are wanted"
}
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

# ------------------------------------------------------------------------------
# Synthesis with stages
# ------------------------------------------------------------------------------
# The stages do not change the netlist, so the run repeats the flow's
# synthesis exactly, and the caller compares the two netlists.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::stages_dir
}

source tools/synth.tcl
