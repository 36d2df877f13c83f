# Detailed route, fill and the routed database

set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/figures.tcl
set block [ord::get_db_block]

detailed_route -output_drc $report_dir/detail_route_drc.rpt -verbose 1

# antennas
# The kit states no antenna rules, so the check is expected to find nothing. Should it find some, they are
# repaired and the nets routed again.
set antennas [check_antennas -report_file $report_dir/detail_route_antennas.txt]
if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $report_dir/detail_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $report_dir/detail_route_antennas.txt]
}

# fill, every row to its ends, taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/detail_route_check.txt

# routed database
# Written ahead of extraction, which drops the router's patches.
write_db $flow_dir/route.odb
write_def $flow_dir/route.def

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_figures detail_route
write_clock_figures detail_route
# The router's own count of what it left, which stops the stage
if {[write_route_figures detail_route $antennas] > 0} {
    error "detailed route: violations left, see $report_dir/detail_route_drc.rpt"
}
