# Repair on the routed database: the last setup, hold and limit misses on extracted wires, routed again where
# cells changed. Its database is the final one.

set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/figures.tcl
source [file dirname [info script]]/clock_nets.tcl
set block [ord::get_db_block]

# The routed database's parasitics come from the hand-off extraction, which counts the vias.
read_spef $::env(ROUTE_SPEF)
write_figures eco_before

# cells as routed
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair at both corners
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin

# hold by endpoint class on the extracted wires, then the endpoints of no class at the least margin
source [file dirname [info script]]/endpoint_classes.tcl
source [file dirname [info script]]/hold_cells.tcl
repair_hold_classes eco $hold_margins_extracted 1 {}
repair_hold_missed [tcl::mathfunc::min {*}[dict values $hold_margins_extracted]]

# Only new and resized cells move, so the routed neighbourhood stays as it is.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $changed] cells new or resized"

# Wires of every net on a changed cell are taken up and routed again.
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getId]]} continue
        dict set rerouted [$net getId] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
route_on_layers [get_nets [lmap net [clock_trunk_nets] {$net getName}]] $clock_trunk_layers
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $report_dir/eco_antennas.txt]

# fill and the database
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/eco_check.txt
write_db $flow_dir/final.odb
write_def $flow_dir/final.def

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_figures eco
write_clock_figures eco
if {[write_route_figures eco $antennas] > 0} {
    error "routed repair: violations left, see $report_dir/eco_drc.rpt"
}
