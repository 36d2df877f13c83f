# Floorplan: outline from the netlist, macros, pins, taps, power grid and reserved tracks

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# Utilization counts the synthesized cells and the macros over the core, without taps or padding.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
# The outline is frozen at what 62% utilization gave for the frozen RTL, so later buffers and repairs move it
# no more. The core is the die less the margin on each side.
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set sites [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error "floorplan: a core of $core_width x $core_height um is no whole number of sites and rows"
}
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set outline [open $report_dir/floorplan_outline.txt w]
puts $outline [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_um %.3f x %.3f\ndie_um %.3f x %.3f\nutilization %.4f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]
close $outline

# macros, pins, taps
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/regions.tcl
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid and reserved tracks
source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/reserved_tracks.tcl

report_design_area
write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
