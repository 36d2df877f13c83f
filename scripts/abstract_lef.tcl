# Abstract LEF of the routed block, with pins in edge order and the reserved M6 and M7 tracks left open
# Environment: PLATFORM_DIR, DEF, LEF (output), PINS (output table of the pin order)
# The router's own abstract closes the reserved tracks with the block's routing obstructions, so this one
# obstructs M1 to M7 over the whole outline but for a corridor on each reserved track and a notch at each pin.

source [file dirname [info script]]/../flow/settings.tcl
read_lef $tech_lef
foreach flavour $threshold_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]

proc um {value} {
    global dbu
    format %.4f [expr {$value / double($dbu)}]
}

proc rect {box} {
    global x0 y0
    lassign $box left bottom right top
    format "RECT %s %s %s %s ;" [um [expr {$left - $x0}]] [um [expr {$bottom - $y0}]] \
        [um [expr {$right - $x0}]] [um [expr {$top - $y0}]]
}

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# signal pins by edge, in order along it
# Positions count up from the south end of the west and east edges, and from the west end of the others.
set clock_ports {clk}
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] {*}[corners $box]]
        }
    }
    if {![llength $boxes]} {
        error "abstract: port [$term getName] has no pin shape"
    }
    lassign [lindex $boxes 0] layer_name left bottom right top
    if {$layer_name in $reserved_layers} {
        error "abstract: port [$term getName] is on $layer_name, whose reserved tracks the corridors keep open"
    }
    set center_x [expr {($left + $right) / 2}]
    set center_y [expr {($bottom + $top) / 2}]
    set distances [list west [expr {$left - $x0}] east [expr {$x1 - $right}] \
        south [expr {$bottom - $y0}] north [expr {$y1 - $top}]]
    lassign [lsort -integer -stride 2 -index 1 $distances] edge gap
    if {$gap != 0} {
        error "abstract: port [$term getName] stands [um $gap] um inside the $edge edge"
    }
    set along [expr {$edge in {west east} ? $center_y : $center_x}]
    lappend pins [list [lsearch {west east south north} $edge] $along $edge $term $boxes]
}
set pins [lsort -integer -index 1 $pins]
set pins [lsort -integer -index 0 $pins]

# supply pins: the DEF's own pin shapes of VDD and VSS, the straps on M8 and M9
set supplies {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    set boxes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] {*}[corners $box]]
        }
    }
    if {![llength $boxes] || [llength [lsearch -all -inline -not -regexp $boxes {^M[89] }]]} {
        error "abstract: supply [$term getName] needs its pin shapes on M8 and M9 alone"
    }
    lappend supplies [list $term $boxes]
}

# reserved tracks
# A corridor of one wire and its spacing on each side stays open. Obstructions carry a minimum-width rule,
# so that a wire on the corridor's track is legal against them.
proc reserved_centers {layer_name} {
    global block tech reserved_period reserved_phase
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set centers {}
    set index 0
    foreach track $tracks {
        if {$index % $reserved_period == $reserved_phase} {
            lappend centers $track
        }
        incr index
    }
    return $centers
}

# Spans of [from, to) left after cutting the given gaps out of one.
proc cut_spans {from to gaps} {
    set spans {}
    set start $from
    foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap low high
        if {$low > $start} {
            lappend spans [list $start [expr {min($low, $to)}]]
        }
        set start [expr {max($start, $high)}]
    }
    if {$start < $to} {
        lappend spans [list $start $to]
    }
    return $spans
}

set obstructions {}
set corridors 0
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set boxes {}

    # pin notches
    # Each pin keeps its depth clear, and its spacing on both sides along the edge. The obstruction meets the
    # pin's inner end, where the block's own wire leaves it.
    set depth {west 0 east 0 south 0 north 0}
    set notches {west {} east {} south {} north {}}
    foreach item $pins {
        lassign $item rank along edge term shapes
        foreach shape $shapes {
            lassign $shape shape_layer left bottom right top
            if {$shape_layer ne $layer_name} continue
            if {$edge in {west east}} {
                set reach [expr {$right - $left}]
                dict lappend notches $edge [list [expr {$bottom - $spacing}] [expr {$top + $spacing}] $reach]
            } else {
                set reach [expr {$top - $bottom}]
                dict lappend notches $edge [list [expr {$left - $spacing}] [expr {$right + $spacing}] $reach]
            }
            dict set depth $edge [expr {max([dict get $depth $edge], $reach)}]
        }
    }
    set inner_left [expr {$x0 + [dict get $depth west]}]
    set inner_right [expr {$x1 - [dict get $depth east]}]
    set inner_bottom [expr {$y0 + [dict get $depth south]}]
    set inner_top [expr {$y1 - [dict get $depth north]}]
    foreach span [cut_spans $y0 $y1 [dict get $notches west]] {
        lappend boxes [list $x0 [lindex $span 0] $inner_left [lindex $span 1]]
    }
    foreach span [cut_spans $y0 $y1 [dict get $notches east]] {
        lappend boxes [list $inner_right [lindex $span 0] $x1 [lindex $span 1]]
    }
    foreach span [cut_spans $inner_left $inner_right [dict get $notches south]] {
        lappend boxes [list [lindex $span 0] $y0 [lindex $span 1] $inner_bottom]
    }
    foreach span [cut_spans $inner_left $inner_right [dict get $notches north]] {
        lappend boxes [list [lindex $span 0] $inner_top [lindex $span 1] $y1]
    }
    # behind a pin that is shallower than the deepest one on its edge
    foreach notch [dict get $notches west] {
        lassign $notch low high reach
        lappend boxes [list [expr {$x0 + $reach}] $low $inner_left $high]
    }
    foreach notch [dict get $notches east] {
        lassign $notch low high reach
        lappend boxes [list $inner_right $low [expr {$x1 - $reach}] $high]
    }
    foreach notch [dict get $notches south] {
        lassign $notch low high reach
        lappend boxes [list $low [expr {$y0 + $reach}] $high $inner_bottom]
    }
    foreach notch [dict get $notches north] {
        lassign $notch low high reach
        lappend boxes [list $low $inner_top $high [expr {$y1 - $reach}]]
    }
    set boxes [lmap box $boxes {
        lassign $box left bottom right top
        if {$left >= $right || $bottom >= $top} continue
        set box
    }]

    # inner area, cut by the corridors on reserved layers
    if {$layer_name ni $reserved_layers} {
        lappend boxes [list $inner_left $inner_bottom $inner_right $inner_top]
    } else {
        set clear [expr {[$layer getWidth] / 2 + $spacing}]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set gaps {}
        foreach center [reserved_centers $layer_name] {
            lappend gaps [list [expr {$center - $clear}] [expr {$center + $clear}]]
            incr corridors
        }
        if {$horizontal} {
            foreach span [cut_spans $y0 $y1 $gaps] {
                lappend boxes [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
            }
        } else {
            foreach span [cut_spans $x0 $x1 $gaps] {
                lappend boxes [list [lindex $span 0] $y0 [lindex $span 1] $y1]
            }
        }
    }
    lappend obstructions $layer_name $boxes
}

# abstract
set out [open $::env(LEF) w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO [$block getName]"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN [$block getName] 0 0 ;"
puts $out "  SIZE [um [expr {$x1 - $x0}]] BY [um [expr {$y1 - $y0}]] ;"
foreach item $pins {
    lassign $item rank along edge term shapes
    set name [$term getName]
    puts $out "  PIN $name"
    puts $out "    DIRECTION [$term getIoType] ;"
    puts $out "    USE [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}] ;"
    puts $out "    PORT"
    foreach shape $shapes {
        puts $out "      LAYER [lindex $shape 0] ;"
        puts $out "        [rect [lrange $shape 1 end]]"
    }
    puts $out "    END"
    puts $out "  END $name"
}
foreach item $supplies {
    lassign $item term shapes
    puts $out "  PIN [$term getName]"
    puts $out "    DIRECTION INOUT ;"
    puts $out "    USE [$term getSigType] ;"
    puts $out "    PORT"
    foreach shape $shapes {
        puts $out "      LAYER [lindex $shape 0] ;"
        puts $out "        [rect [lrange $shape 1 end]]"
    }
    puts $out "    END"
    puts $out "  END [$term getName]"
}
puts $out "  OBS"
foreach {layer_name boxes} $obstructions {
    set layer [$tech findLayer $layer_name]
    puts $out "    LAYER $layer_name DESIGNRULEWIDTH [um [$layer getWidth]] ;"
    foreach box $boxes {
        puts $out "      [rect $box]"
    }
}
puts $out "  END"
puts $out "END [$block getName]"
puts $out ""
puts $out "END LIBRARY"
close $out

# pin order table
set table [open $::env(PINS) w]
puts $table "edge\tposition\tpin\tdirection\tlayer\tx_um\ty_um"
set position 0
set previous ""
set counts {}
foreach item $pins {
    lassign $item rank along edge term shapes
    if {$edge ne $previous} {
        set position 0
        set previous $edge
    }
    lassign [lindex $shapes 0] layer_name left bottom right top
    puts $table [join [list $edge $position [$term getName] [string tolower [$term getIoType]] $layer_name \
        [um [expr {($left + $right) / 2 - $x0}]] [um [expr {($bottom + $top) / 2 - $y0}]]] \t]
    dict incr counts $edge
    incr position
}
close $table
puts "abstract: [llength $pins] signal pins ($counts), [llength $supplies] supplies,\
    $corridors reserved corridors on $reserved_layers"
