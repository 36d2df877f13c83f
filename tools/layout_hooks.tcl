# Layout tool commands outside OpenROAD's set, behind procs that the flow's stages call

# Keeps the given nets on a layer range, pin access aside. The router's clock layer range is only a preference
# for clock nets, and left some trunk nets on M2 to M5.
proc route_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Wire estimates from the extraction rules, so that placement and global-route timing foretell the extracted
# parasitics rather than the platform's per-layer values.
proc estimate_from_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Hold repair of the endpoints that miss the margin and no others. Without the option the router's repair also
# pads endpoints that meet the margin narrowly, about 500 on the routed database, which the hold plan's
# margins already cover.
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Inputs of one gate that carry the same signal are timed one by one, as the sign-off's timer times them. By
# default the router's timer takes them as switching together, which shortens minimum delays through
# reconvergent logic, by 8 to 11 ps an AO32x1 on the path from s_axil_awaddr[0], and so wrote that port's hold
# arc about 20 ps above the block's own paths at SS.
proc time_inputs_one_by_one {} {
    set_joint_inputs 0
}
