# ==============================================================================
# layout_hooks.tcl : layout steps that use laypnr's own commands
# ==============================================================================

# The flow's stages call these procs where OpenROAD has no single command
# for the step. Another layout tool needs only this file rewritten.

# ------------------------------------------------------------------------------
# Congestion estimate
# ------------------------------------------------------------------------------
proc layout_routability {report_file} {
    return [check_routability -allow_congestion -report_file $report_file]
}

# ------------------------------------------------------------------------------
# Opens and shorts of the routed wires
# ------------------------------------------------------------------------------
proc layout_wiring_faults {} {
    return [check_wiring]
}

# ------------------------------------------------------------------------------
# Timing repair on a routed layout
# ------------------------------------------------------------------------------
# Each round extracts, repairs setup and hold, and routes the changed nets.
proc layout_routed_repair {rounds setup_margin hold_margin rules_file bottom_layer top_layer} {
    repair_routed_timing \
        -rounds $rounds \
        -setup_margin $setup_margin \
        -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules_file] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# ------------------------------------------------------------------------------
# Hold repair of the ends under the margin alone
# ------------------------------------------------------------------------------
# Without -hold_missed_only the router also pads ends that already meet the
# margin narrowly.
proc layout_hold_repair {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# ------------------------------------------------------------------------------
# Parasitics of a routed layout for the timer alone
# ------------------------------------------------------------------------------
proc layout_extract_for_timing {rules_file} {
    extract_parasitics -for_timing -ext_model_file $rules_file
}

# ------------------------------------------------------------------------------
# Failing endpoints by cause
# ------------------------------------------------------------------------------
proc layout_failing_paths {file} {
    report_failing_paths -format tsv -max_count 200 -file $file
}

# ------------------------------------------------------------------------------
# Repair against limits and timing only
# ------------------------------------------------------------------------------
# The router's repair also buffers nets into and over hardened blocks, and
# reset nets, against crosstalk noise. No limit of the specification asks
# for that and sign-off times no noise, so it is turned off. The setting is
# kept in the database.
proc layout_limits_only {} {
    set_signoff_parts -noise_cures 0
}

# ------------------------------------------------------------------------------
# Timer as sign-off reads gates
# ------------------------------------------------------------------------------
# The router's timer by default adds delay where several inputs of a gate
# carry one signal and switch together; sign-off's timer takes them one at
# a time. On the key lanes' adders that read up to 30 ps apart, so every
# session times gates as sign-off does.
proc layout_signoff_timer {} {
    set_joint_inputs 0
}

# ------------------------------------------------------------------------------
# Functional ECO on a routed layout
# ------------------------------------------------------------------------------
# The routed design takes on a new netlist: cells and wires that still serve
# stay, and new cells get a place nearby, not yet a legal one. Returns the
# number of nets whose pins changed.
proc layout_take_netlist {top netlist} {
    return [update_netlist -top $top $netlist]
}

# Places the cells that changed and routes the nets that changed. The first
# call, made before the edits, opens the session; a call with -detailed
# routes in detail and extracts. Returns a dict of the router's figures.
proc layout_follow_edits {args} {
    return [follow_edits {*}$args]
}
