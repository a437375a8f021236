# Steps that need the place-and-route tool's own commands. The flow's stage scripts call these
# procedures, so that a change of tool touches only this file.

# TRUNK ROUTING
proc trunk_routing {nets} {
    set_net_routing -layers $::clock_trunk_layers -match_length $::clock_trunk_match $nets
}

# REPAIR ON THE DETAILED ROUTES
# Extracts, repairs load, slew and hold, and routes again what the repair changed.
proc repair_on_routes {rules margin hold_margin bottom_layer top_layer} {
    repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin $hold_margin \
        -design_args [list -slew_margin $margin -cap_margin $margin] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# HOLD REPAIR AT THE ENDS THAT MISS
# Plain hold repair also pads every end that meets the margin narrowly, which on the release 1.2
# routes took 182 buffers where the ends that missed needed 4.
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# OPTIMIZER SETTINGS
# Kept in the design, and set again by each stage after it reads its database
proc optimizer_settings {} {
    set_opt_config -spend_slack $::spend_slack
    set_signoff_parts -noise_cures $::noise_cures
    if {$::area_per_power ne ""} {
        set_opt_config -area_per_power $::area_per_power
    }
}

# ESTIMATES FORETOLD FROM EXTRACTION RULES
# Until the platform's wire values are read again
proc estimate_from_rules {rules} {
    set_extraction_rules_file $rules
}
