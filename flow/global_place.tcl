# Global placement: a first pass by wire length, scan stitching by location, then the timing-driven pass

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]

global_placement -density $place_density
source [file dirname [info script]]/stitch.tcl

global_placement -timing_driven -density $place_density
# Legalized here too, so that the stage's database is legal and its rule figures are those of a placement.
detailed_placement
estimate_parasitics -placement
source [file dirname [info script]]/figures.tcl
write_figures global_place

# supply pins of the cells added in this stage
global_connect
write_db $flow_dir/global_place.odb
write_def $flow_dir/global_place.def
