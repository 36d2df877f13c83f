# Hold slack of every timing endpoint as a layout stage estimates it, with its class, for the correlation with
# the sign-off's figures. Environment: the flow's (FLOW_DIR, PLATFORM_DIR, THREADS, SDC, START_DB), ESTIMATE
# (placement, global_routing, or spef with SPEF) and REPORT.

set ::clock_tree_built 1
source [file dirname [info script]]/../flow/open.tcl
source [file dirname [info script]]/../flow/clock_nets.tcl

# parasitics as the stage estimates them
if {$::env(ESTIMATE) eq "global_routing"} {
    route_on_layers [get_nets [lmap net [clock_trunk_nets] {$net getName}]] $clock_trunk_layers
    global_route
    estimate_parasitics -global_routing
} elseif {$::env(ESTIMATE) eq "placement"} {
    estimate_parasitics -placement
} elseif {$::env(ESTIMATE) eq "spef"} {
    read_spef $::env(SPEF)
} else {
    error "hold correlation: ESTIMATE must be placement, global_routing or spef, not $::env(ESTIMATE)"
}

source [file dirname [info script]]/../flow/endpoint_classes.tcl

set report [open $::env(REPORT).partial w]
puts $report [join {endpoint class slack_ps} "\t"]
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach endpoint $endpoints {
    set slack [get_property $endpoint slack_min]
    if {$slack eq "" || abs($slack) > 1e20} continue
    puts $report [join [list [get_full_name $endpoint] [endpoint_class $endpoint] [format %.2f $slack]] "\t"]
}
close $report
file rename -force $::env(REPORT).partial $::env(REPORT)
puts "hold correlation: [llength $endpoints] endpoints written to $::env(REPORT)"
