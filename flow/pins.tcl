# Pins by side

set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc port_order {names} {
    lsort -command {apply {{a b} {
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
        if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
        expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}
    }}} $names
}

# Track coordinates of a layer across its direction, so that each pin lands on a track.
proc track_coordinates {layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [$grid getGridY]
    }
    return [$grid getGridX]
}

# Places pins in order along an edge, every few tracks, centred on a point of that edge.
proc place_edge {names edge layer_name center} {
    global dbu pin_pitch_tracks die_x1 die_y1
    set tracks [track_coordinates $layer_name]
    set count [llength $names]
    set middle 0
    while {$middle < [llength $tracks] - 1 && [lindex $tracks $middle] < $center * $dbu} {
        incr middle
    }
    set first [expr {$middle - ($count - 1) * $pin_pitch_tracks / 2}]
    if {$first < 2 || $first + ($count - 1) * $pin_pitch_tracks > [llength $tracks] - 3} {
        error "pins: $count pins do not fit the $edge edge on $layer_name"
    }
    set index $first
    foreach name $names {
        set position [expr {[lindex $tracks $index] / double($dbu)}]
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $die_x1 $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_y1] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
        incr index $pin_pitch_tracks
    }
}

# input stream west, output stream east, AXI4-Lite and cfg_phase north, clk mid-south with rst_n and scan beside it
set ports [lmap term [$block getBTerms] {$term getName}]
set west_ports [port_order [lsearch -all -inline $ports s_axis_*]]
set east_ports [port_order [lsearch -all -inline $ports m_axis_*]]
set north_ports [port_order [concat [lsearch -all -inline $ports s_axil_*] [lsearch -all -inline $ports cfg_phase]]]
set south_left [port_order [concat [lsearch -all -inline $ports scan_in*] [lsearch -all -inline $ports scan_en] \
    [lsearch -all -inline $ports test_mode]]]
set south_right [port_order [concat [lsearch -all -inline $ports rst_n] [lsearch -all -inline $ports scan_out*]]]
set placed [concat $west_ports $east_ports $north_ports $south_left $south_right clk]
foreach name $ports {
    if {$name ni $placed} {
        error "pins: port $name has no side"
    }
}

set middle_x [expr {$die_x1 / 2}]
set middle_y [expr {$die_y1 / 2}]
place_edge $west_ports west $pin_layer_horizontal $middle_y
place_edge $east_ports east $pin_layer_horizontal $middle_y
place_edge $north_ports north $pin_layer_vertical $middle_x
place_edge clk south $pin_layer_vertical $middle_x
# The clock pin keeps a few microns clear on each side for its root buffer.
set vertical_tracks [track_coordinates $pin_layer_vertical]
set pitch [expr {$pin_pitch_tracks * ([lindex $vertical_tracks 1] - [lindex $vertical_tracks 0]) / double($dbu)}]
place_edge $south_left south $pin_layer_vertical \
    [expr {$middle_x - $clock_pin_clearance - [llength $south_left] * $pitch / 2}]
place_edge $south_right south $pin_layer_vertical \
    [expr {$middle_x + $clock_pin_clearance + [llength $south_right] * $pitch / 2}]
