# Macro placement after the data flow

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Snaps down to the site or row grid, so that a macro against the top or east edge stays inside.
proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Snaps to a row at which the macro's pins lie on the tracks of their layer, for the router's access to them. The
# search goes down from the value, or up for a macro against the south edge.
proc pin_row {inst value {direction -1}} {
    global dbu row_height
    set block [ord::get_db_block]
    set layer ""
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ni {SIGNAL CLOCK}} continue
        set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
        set layer [$box getTechLayer]
        set offset [expr {([$box yMin] + [$box yMax]) / 2}]
        break
    }
    if {$layer eq "" || [$layer getDirection] ne "HORIZONTAL"} {
        error "macros: [$inst getName] has no pins on a horizontal layer"
    }
    set tracks [[$block findTrackGrid $layer] getGridY]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set step [expr {round($row_height * $dbu)}]
    set y [expr {round([snap $value $row_height] * $dbu)}]
    if {$direction > 0 && $y < round($value * $dbu)} {
        incr y $step
    }
    for {set rows 0} {$rows < $pitch} {incr rows} {
        if {($y + $offset - $origin) % $pitch == 0} {
            return [expr {$y / double($dbu)}]
        }
        incr y [expr {$direction * $step}]
    }
    error "macros: no row puts the pins of [$inst getName] on tracks"
}

# macros by function
set entry_buffers {}
set lanes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_buffer_(\d+)\.} $name -> index]} {
        lappend entry_buffers [list $index $inst]
    } elseif {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> index]} {
        lappend lanes [list $index $inst]
    } elseif {[string match u_switch_mem.* $name]} {
        set switch_memory $inst
    } elseif {[string match u_distance_mem.* $name]} {
        set distance_memory $inst
    } else {
        error "macros: $name has no place in the floorplan"
    }
}
set entry_buffers [lmap item [lsort -integer -index 0 $entry_buffers] {lindex $item 1}]
set lanes [lmap item [lsort -integer -index 0 $lanes] {lindex $item 1}]
if {[llength $entry_buffers] != 2 || ![info exists switch_memory] || ![info exists distance_memory]} {
    error "macros: expected two entry buffers, a switch memory and a distance memory"
}

proc macro_size {inst} {
    global dbu
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# west: entry buffers against the edge, pins facing each other across the fill channel
lassign [macro_size [lindex $entry_buffers 0]] buffer_width buffer_height
set buffer_y [expr {$core_y0 + ($core_y1 - $core_y0 - $buffer_height) / 2}]
place_macro -macro_name [[lindex $entry_buffers 0] getName] -orientation MY -exact \
    -location [list [snap $core_x0 $site_width] [pin_row [lindex $entry_buffers 0] $buffer_y]]
set second_x [expr {$core_x0 + $buffer_width + $entry_channel}]
place_macro -macro_name [[lindex $entry_buffers 1] getName] -orientation R0 -exact \
    -location [list [snap $second_x $site_width] [pin_row [lindex $entry_buffers 1] $buffer_y]]
set west_end [expr {$second_x + $buffer_width}]

# east: distance memory against the edge, the output logic in a strip beside it
lassign [macro_size $distance_memory] distance_width distance_height
set east_strip [expr {$east_strip_share * ($core_x1 - $core_x0)}]
set east_start [expr {$core_x1 - $east_strip}]
place_macro -macro_name [$distance_memory getName] -orientation R0 -exact \
    -location [list [snap [expr {$core_x1 - $distance_width}] $site_width] \
                   [pin_row $distance_memory [expr {($core_y0 + $core_y1 - $distance_height) / 2}]]]

# middle: lane rows and the switch memory closing them, one column each with its lane logic in the channel to the west
lassign [macro_size [lindex $lanes 0]] lane_width lane_height
set north_count [expr {([llength $lanes] + 1) / 2}]
set column_pitch [expr {($east_start - $west_end) / ($north_count + 1)}]
if {$column_pitch - $lane_width < 4 * $macro_halo || 2 * $lane_height > $core_y1 - $core_y0 - 8 * $row_height} {
    error "macros: [llength $lanes] lanes do not fit two rows in this core"
}
set index 0
foreach lane $lanes {
    if {$index < $north_count} {
        set column $index
        set y [expr {$core_y1 - $lane_height}]
    } else {
        set column [expr {$index - $north_count}]
        set y $core_y0
    }
    set x [expr {$west_end + ($column + 1) * $column_pitch - $lane_width}]
    place_macro -macro_name [$lane getName] -orientation R0 -exact \
        -location [list [snap $x $site_width] [pin_row $lane $y [expr {$index < $north_count ? -1 : 1}]]]
    incr index
}
set x [expr {$west_end + ($north_count + 1) * $column_pitch - $lane_width}]
place_macro -macro_name [$switch_memory getName] -orientation R0 -exact \
    -location [list [snap $x $site_width] [pin_row $switch_memory [expr {($core_y0 + $core_y1 - $lane_height) / 2}]]]

# fix, and keep a band on each pin side for the hold buffers to come
set pin_bands {}
set band_report [open $report_dir/floorplan_macros.txt w]
foreach inst [concat $entry_buffers $lanes [list $switch_memory $distance_memory]] {
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    set inputs 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {SIGNAL CLOCK} && [$term getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set buffer_area [expr {[[[ord::get_db] findMaster $hold_buffer] getWidth] * $row_height / double($dbu)}]
    set needed [expr {$hold_buffers_per_input * $inputs * $buffer_area}]
    set band [expr {max($pin_band_least, $needed / ($hold_band_fill * ($y1 - $y0)))}]
    set band [snap [expr {$band + $site_width / 2}] $site_width]
    # The band starts past the end cap that closes each row at the halo, which rows may leave a site further out.
    set cap [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu) + $site_width}]
    if {[$inst getOrient] eq "MY"} {
        set region [list [expr {$x1 + $macro_halo + $cap}] $y0 [expr {$x1 + $macro_halo + $cap + $band}] $y1]
        set side east
    } else {
        set region [list [expr {$x0 - $macro_halo - $cap - $band}] $y0 [expr {$x0 - $macro_halo - $cap}] $y1]
        set side west
    }
    # Soft, so that placement leaves the band empty and the legalizer and repairs may still put cells there.
    create_blockage -region $region -soft
    dict set pin_bands [$inst getName] $region
    puts $band_report [format "%s %s %s at %.3f %.3f pins %s inputs %d band %.3f" [$inst getName] [$master getName] \
        [$inst getOrient] $x0 $y0 $side $inputs $band]
}
close $band_report
