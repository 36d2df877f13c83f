# Global route without overflow, then repair on the routes' parasitics

set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/figures.tcl
source [file dirname [info script]]/clock_nets.tcl

# clock trunk on M6 and M7, product rule (a)
set trunk [get_nets [lmap net [clock_trunk_nets] {$net getName}]]
route_on_layers $trunk $clock_trunk_layers
puts "global route: [llength $trunk] clock trunk nets kept to $clock_trunk_layers"

# Overflow stops the stage, since detailed routing is started only from a clean global route.
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_figures global_route_first

# repair at both corners, routes updated where cells changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# hold by endpoint class, then the endpoints of no class (clock gate enables, output ports) at the least margin
source [file dirname [info script]]/endpoint_classes.tcl
source [file dirname [info script]]/hold_cells.tcl
global_route -start_incremental
repair_hold_classes global_route $hold_margins_global_route $hold_passes {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
repair_hold_missed [tcl::mathfunc::min {*}[dict values $hold_margins_global_route]]
detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name $report_dir/global_route_check.txt
estimate_parasitics -global_routing
write_figures global_route
write_clock_figures global_route

# supply pins of the cells added in this stage
global_connect
write_db $flow_dir/global_route.odb
write_def $flow_dir/global_route.def
