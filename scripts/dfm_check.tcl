# Product rule figures of a layout database, failing when any is above zero

source [file dirname [info script]]/../flow/settings.tcl
foreach flavour $threshold_flavours {
    set vt [dict get {L LVT SL SLVT R RVT} $flavour]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc lib_property {master property} {
    set cells [get_lib_cells -quiet */[$master getName]]
    expr {[llength $cells] > 0 && [get_property [lindex $cells 0] $property]}
}

# (a) clock nets above the leaf level
# A leaf net reaches the clock pin of a register or macro and feeds no buffer, inverter or gate of the tree. The
# clock nets above them are traced back from the leaves through those cells, up to a port or any other cell.
set register_clocks {}
set passes {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        foreach term [$master getMTerms] {
            set pin [get_lib_pins -quiet */$name/[$term getName]]
            if {[llength $pin] && [get_property [lindex $pin 0] is_register_clock]} {
                dict set register_clocks $name [$term getName] 1
            }
        }
        if {[lib_property $master is_clock_gate]} {
            dict set passes $name gate
        } elseif {[lib_property $master is_buffer] || [lib_property $master is_inverter]} {
            dict set passes $name buffer
        }
    }
}
set leaves {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $register_clocks $name]} continue
    foreach iterm [$inst getITerms] {
        if {[dict exists $register_clocks $name [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict set leaves [[$iterm getNet] getId] [$iterm getNet]
        }
    }
}
set clock_nets {}
set above {}
set pending [dict values $leaves]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $clock_nets [$net getId]]} continue
    dict set clock_nets [$net getId] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![dict exists $passes $name]} continue
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set lib_pin [get_lib_pins -quiet */$name/[[$input getMTerm] getName]]
            if {[dict get $passes $name] eq "buffer" || ([llength $lib_pin] && [get_property [lindex $lib_pin 0] is_clock])} {
                lappend pending [$input getNet]
                dict set above [[$input getNet] getId] 1
            }
        }
    }
}
set non_leaf {}
dict for {id net} $clock_nets {
    if {![dict exists $leaves $id] || [dict exists $above $id]} {
        lappend non_leaf $net
    }
}
lassign [lmap name [split $clock_trunk_layers -] {[$tech findLayer $name] getRoutingLevel}] lowest highest
set trunk_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
        lappend trunk_layers [$layer getName]
    }
}
# The tracks of M2 to M7 share no grid, so the via stack from the trunk down to a cell pin steps aside on the
# layers between. Wire that lies wholly within reach of one of the net's own pins is counted as such a stack.
set reach [expr {round($pin_access_reach * $dbu)}]
set off_layer_dbu 0
set stack_dbu 0
set routed_non_leaf 0
set off_layer_nets {}
foreach net $non_leaf {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_non_leaf
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] in $trunk_layers} continue
        set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
        set stack 0
        foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            if {[$shape xMin] >= $x0 - $reach && [$shape xMax] <= $x1 + $reach &&
                [$shape yMin] >= $y0 - $reach && [$shape yMax] <= $y1 + $reach} {
                set stack 1
                break
            }
        }
        if {$stack} {
            incr stack_dbu $length
        } else {
            incr off_layer_dbu $length
            dict incr off_layer_nets [$net getName] $length
        }
    }
}
set clock_figure [expr {$off_layer_dbu / double($dbu)}]

# (b) padding
# Cells of five or more signal pins, and clock gates, need one free site on each side.
set site_width 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
}
set rows {}
set padded_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
    set signal_pins 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {SIGNAL CLOCK}} {
            incr signal_pins
        }
    }
    set padded [expr {$signal_pins >= 5 || [lib_property $master is_clock_gate]}]
    incr padded_count $padded
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
}
set padding_violations 0
set padding_examples {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x0 x1 padded name
        if {!$padded} continue
        set short 0
        if {$index > 0 && $x0 - [lindex $cells [expr {$index - 1}] 1] < $site_width} {
            set short 1
        }
        if {$index < $count - 1 && [lindex $cells [expr {$index + 1}] 0] - $x1 < $site_width} {
            set short 1
        }
        if {$short} {
            incr padding_violations
            if {[llength $padding_examples] < 5} {
                lappend padding_examples $name
            }
        }
    }
}

# (c) reserved tracks
# Every wire, via and pin shape on M6 or M7 is held against the reserved tracks of its layer; the routing
# obstructions that reserve them are not block wiring and are left out.
set reserved {}
foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set centers {}
    set index 0
    foreach track $tracks {
        if {$index % $reserved_period == $reserved_phase} {
            lappend centers $track
        }
        incr index
    }
    dict set reserved $layer_name [list $horizontal [expr {[$layer getWidth] / 2}] $centers]
}

proc on_reserved {layer_name x0 y0 x1 y1} {
    global reserved
    if {![dict exists $reserved $layer_name]} {
        return 0
    }
    lassign [dict get $reserved $layer_name] horizontal half centers
    set low [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? $y1 : $x1}]
    foreach center $centers {
        if {$low < $center + $half && $high > $center - $half} {
            return 1
        }
    }
    return 0
}

proc via_boxes {via x y} {
    set found {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        lappend found [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $found
}

set track_shapes 0
set track_shapes_checked 0
set track_examples {}
proc count_shape {owner layer_name x0 y0 x1 y1} {
    global track_shapes track_shapes_checked track_examples dbu reserved_layers
    if {$layer_name in $reserved_layers} {
        incr track_shapes_checked
    }
    if {[on_reserved $layer_name $x0 $y0 $x1 $y1]} {
        incr track_shapes
        if {[llength $track_examples] < 5} {
            lappend track_examples [format "%s %s (%.3f %.3f)" $owner $layer_name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
        }
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                foreach item [via_boxes $via $x $y] {
                    count_shape [$net getName] {*}$item
                }
            } else {
                count_shape [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            foreach item [via_boxes $via $x $y] {
                count_shape [$net getName] {*}$item
            }
        } else {
            count_shape [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            count_shape [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
# No master of this kit draws on M6 or M7; one that did would need its shapes placed here, so it stops the check.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            lappend boxes {*}[$pin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $reserved_layers} {
            error "dfm check: master $name has shapes on [$layer getName], which this check does not place"
        }
    }
}

# report
set lines [list \
    [format "non_leaf_clock_nets %d" [llength $non_leaf]] \
    [format "non_leaf_clock_nets_routed %d" $routed_non_leaf] \
    [format "non_leaf_clock_wire_off_M6_M7_um %.3f" $clock_figure] \
    [format "non_leaf_clock_pin_stack_wire_um %.3f" [expr {$stack_dbu / double($dbu)}]] \
    [format "padded_cells_checked %d" $padded_count] \
    [format "padding_violations %d" $padding_violations] \
    [format "reserved_tracks %s" [join [lmap layer_name $reserved_layers {format "%s:%d" $layer_name [llength [lindex [dict get $reserved $layer_name] 2]]}] " "]] \
    [format "reserved_layer_shapes_checked %d" $track_shapes_checked] \
    [format "shapes_on_reserved_tracks %d" $track_shapes]]
if {$off_layer_dbu} {
    set worst [lrange [lsort -integer -decreasing -stride 2 -index 1 $off_layer_nets] 0 9]
    lappend lines "clock wire examples: [dict map {name length} $worst {format %.3f [expr {$length / double($dbu)}]}]"
}
if {$padding_violations} {
    lappend lines "padding examples: $padding_examples"
}
if {$track_shapes} {
    lappend lines "reserved track examples: $track_examples"
}
set report [open $::env(REPORT) w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
if {$clock_figure > 0 || $padding_violations > 0 || $track_shapes > 0} {
    puts "DFM CHECK FAILED"
    exit 1
}
puts "DFM CHECK PASSED"
