# Detailed placement with repair at the slow corner; hold is reported at both corners and repaired behind the tree

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/figures.tcl

# A buffer on each port that switches, so that no port meets logic directly.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/detail_place_check.txt
estimate_parasitics -placement
write_figures detail_place

# supply pins of the cells added in this stage
global_connect
write_db $flow_dir/detail_place.odb
write_def $flow_dir/detail_place.def
