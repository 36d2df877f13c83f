# Abstract LEF of the routed block, with pins in edge order and the reserved M6 and M7 tracks left open
# Environment: PLATFORM_DIR, DEF, LEF (output), PINS (output table of the pin order)
# The tool's own abstract copies every shape and closes the reserved tracks with the block's routing
# obstructions, so the chip's router could not run its feed-throughs over the block. This one is written
# from the database by hand: full obstructions on M1 to M5, and on M6 and M7 everything but a
# corridor on each reserved track.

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
set width [expr {[$die xMax] - $x0}]
set height [expr {[$die yMax] - $y0}]

proc um {value} {
    global dbu
    format %.4f [expr {$value / double($dbu)}]
}

proc rect {box} {
    global x0 y0
    format "RECT %s %s %s %s ;" [um [expr {[$box xMin] - $x0}]] [um [expr {[$box yMin] - $y0}]] \
        [um [expr {[$box xMax] - $x0}]] [um [expr {[$box yMax] - $y0}]]
}

# signal pins by edge, in order along it
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach pin [$term getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {![llength $boxes]} {
        error "abstract: port [$term getName] has no pin shape"
    }
    set box [lindex $boxes 0]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$center_x - $x0}] east [expr {[$die xMax] - $center_x}] \
        south [expr {$center_y - $y0}] north [expr {[$die yMax] - $center_y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set along [expr {$edge in {west east} ? $center_y : $center_x}]
    set rank [dict get {west 0 north 1 east 2 south 3} $edge]
    # Pins run clockwise from the south-west corner: up the west edge, along the north, down the east, back along the south.
    set key [expr {$edge in {west north} ? $along : -$along}]
    lappend pins [list $rank $key $edge $term $boxes]
}
set pins [lsort -integer -index 1 $pins]
set pins [lsort -integer -index 0 $pins]

# supply pins: the straps on the top two layers
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] in {M8 M9}} {
                lappend boxes $box
            }
        }
    }
    if {![llength $boxes]} {
        error "abstract: supply [$net getName] has no strap on M8 or M9"
    }
    lappend supplies [list $net $boxes]
}

# reserved tracks
# A corridor of one wire and its spacing on each side stays open; obstructions are held to minimum-width
# spacing, so that a wire on the corridor's track is legal against them.
proc track_centers {layer_name} {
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

set obstructions {}
foreach layer_name {M1 M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    # Pins reach in from the die's edge, so the obstruction keeps their depth and a spacing clear of each edge that has them.
    set margin {west 0 east 0 south 0 north 0}
    foreach item $pins {
        lassign $item rank key edge term boxes
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne $layer_name} continue
            set depth [expr {$edge in {west east} ? [$box xMax] - [$box xMin] : [$box yMax] - [$box yMin]}]
            dict set margin $edge [expr {max([dict get $margin $edge], $depth + $spacing)}]
        }
    }
    lappend obstructions $layer_name [list [list [expr {$x0 + [dict get $margin west]}] [expr {$y0 + [dict get $margin south]}] \
        [expr {[$die xMax] - [dict get $margin east]}] [expr {[$die yMax] - [dict get $margin north]}]]]
}
set corridors 0
foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set clear [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set low [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
    set strips {}
    set start $low
    foreach center [track_centers $layer_name] {
        if {$center - $clear > $start} {
            lappend strips [list $start [expr {$center - $clear}]]
        }
        set start [expr {$center + $clear}]
        incr corridors
    }
    if {$start < $high} {
        lappend strips [list $start $high]
    }
    set boxes {}
    foreach strip $strips {
        lassign $strip from to
        if {$horizontal} {
            lappend boxes [list $x0 $from [$die xMax] $to]
        } else {
            lappend boxes [list $from $y0 $to [$die yMax]]
        }
    }
    lappend obstructions $layer_name $boxes
}

# write
set out [open $::env(LEF) w]
puts $out "# generated by scripts/abstract_lef.tcl from [file tail $::env(DEF)]"
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO [$block getName]"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN [$block getName] 0 0 ;"
puts $out "  SIZE [um $width] BY [um $height] ;"
foreach item $pins {
    lassign $item rank key edge term boxes
    set direction [$term getIoType]
    puts $out "  PIN [$term getName]"
    puts $out "    DIRECTION $direction ;"
    puts $out "    USE [expr {[$term getName] eq "clk" ? "CLOCK" : "SIGNAL"}] ;"
    puts $out "    PORT"
    foreach box $boxes {
        puts $out "      LAYER [[$box getTechLayer] getName] ;"
        puts $out "        [rect $box]"
    }
    puts $out "    END"
    puts $out "  END [$term getName]"
}
foreach item $supplies {
    lassign $item net boxes
    puts $out "  PIN [$net getName]"
    puts $out "    DIRECTION INOUT ;"
    puts $out "    USE [$net getSigType] ;"
    puts $out "    PORT"
    foreach box $boxes {
        puts $out "      LAYER [[$box getTechLayer] getName] ;"
        puts $out "        [rect $box]"
    }
    puts $out "    END"
    puts $out "  END [$net getName]"
}
puts $out "  OBS"
foreach {layer_name boxes} $obstructions {
    set layer [$tech findLayer $layer_name]
    puts $out "    LAYER $layer_name DESIGNRULEWIDTH [um [$layer getWidth]] ;"
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        puts $out [format "      RECT %s %s %s %s ;" [um [expr {$bx0 - $x0}]] [um [expr {$by0 - $y0}]] [um [expr {$bx1 - $x0}]] [um [expr {$by1 - $y0}]]]
    }
}
puts $out "  END"
puts $out "END [$block getName]"
puts $out ""
puts $out "END LIBRARY"
close $out

# pin order table
set table [open $::env(PINS) w]
puts $table "# generated by scripts/abstract_lef.tcl: signal pins clockwise from the south-west corner"
puts $table "order\tpin\tedge\tlayer\tx_um\ty_um"
set order 0
foreach item $pins {
    lassign $item rank key edge term boxes
    set box [lindex $boxes 0]
    puts $table [format "%d\t%s\t%s\t%s\t%s\t%s" $order [$term getName] $edge [[$box getTechLayer] getName] \
        [um [expr {([$box xMin] + [$box xMax]) / 2 - $x0}]] [um [expr {([$box yMin] + [$box yMax]) / 2 - $y0}]]]
    incr order
}
close $table
puts "abstract: [llength $pins] signal pins, [llength $supplies] supplies, $corridors reserved corridors on $reserved_layers"
