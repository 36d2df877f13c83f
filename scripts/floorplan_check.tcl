# Placed design and layout settings held to the floorplan and scan targets

source [file dirname [info script]]/../flow/settings.tcl

# targets
set spec_utilization 0.62
set spec_aspect 1.2
set spec_die {229.392 191.16}
set spec_top_signal_layer M7
set spec_trunk_layers {M6 M7}
set spec_reserved_layers {M6 M7}
set spec_reserved_period 4
set spec_chains 32
set spec_chain_length 600
set spec_sides {
    s_axis_* west
    m_axis_* east
    s_axil_* north
    cfg_phase north
    clk south
    rst_n south
    scan_* south
    test_mode south
}

foreach flavour $threshold_flavours {
    set vt [dict get {L LVT SL SLVT R RVT} $flavour]
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_2*.lib.gz]] 0]
}
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set findings {}
set misses 0

proc judge {ok text} {
    global findings misses
    if {$ok} {
        lappend findings "pass  $text"
    } else {
        lappend findings "MISS  $text"
        incr misses
    }
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# settings against the targets
judge [expr {$target_utilization == $spec_utilization}] "setting target_utilization $target_utilization is $spec_utilization"
judge [expr {$die_aspect == $spec_aspect}] "setting die_aspect $die_aspect is $spec_aspect"
judge [expr {[lindex [split $signal_layers -] 1] eq $spec_top_signal_layer}] "setting signal_layers $signal_layers end at $spec_top_signal_layer"
judge [expr {[split $clock_trunk_layers -] eq $spec_trunk_layers}] "setting clock_trunk_layers $clock_trunk_layers is [join $spec_trunk_layers -]"
judge [expr {$reserved_layers eq $spec_reserved_layers && $reserved_period == $spec_reserved_period}] \
    "setting reserved tracks every $reserved_period on $reserved_layers"
judge [expr {$max_chain_length <= $spec_chain_length}] "setting max_chain_length $max_chain_length is at most $spec_chain_length"

# outline and utilization, from the cells of the synthesized netlist
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {[$die dx] / double([$die dy])}]
judge [expr {abs($aspect - $spec_aspect) < 0.005}] [format "die %.3f x %.3f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $aspect]
judge [expr {[$die dx] == round([lindex $spec_die 0] * $dbu) && [$die dy] == round([lindex $spec_die 1] * $dbu)}] \
    [format "die %.3f x %.3f um is the frozen outline %s x %s um" [um [$die dx]] [um [$die dy]] {*}$spec_die]
set netlist [read [open $::env(NETLIST)]]
set synthesized_area 0.0
set synthesized_cells 0
foreach {line master} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\(} $netlist] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL" || [$cell isBlock]} continue
    set synthesized_area [expr {$synthesized_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    incr synthesized_cells
}
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
        lappend macros $inst
    }
}
judge [expr {$synthesized_cells > 0}] "netlist holds $synthesized_cells cells"
set utilization [expr {($synthesized_area + $macro_area) / $core_area}]
judge [expr {abs($utilization - $spec_utilization) < 0.005}] \
    [format "utilization %.4f (cells %.1f + macros %.1f over core %.1f um2)" $utilization $synthesized_area $macro_area $core_area]

# macros: function, orientation and rows
set lanes {}
set buffers {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set entry [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
    if {[regexp {^u_buffer_\d} $name]} {
        lappend buffers $entry
    } elseif {[regexp {^g_lane\\?\[(\d+)} $name]} {
        lappend lanes $entry
    } elseif {[string match u_switch_mem* $name]} {
        set switch $entry
    } elseif {[string match u_distance_mem* $name]} {
        set distance $entry
    }
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name fixed"
}
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set core_ym [expr {($core_y0 + $core_y1) / 2}]
judge [expr {[llength $buffers] == 2}] "two entry buffers"
set buffers [lsort -real -index 1 $buffers]
lassign [lindex $buffers 0] - west_x0 - west_x1 - west_orient
lassign [lindex $buffers 1] - east_x0 - east_x1 - east_orient
judge [expr {$west_orient eq "MY" && $east_orient eq "R0" && $west_x0 - $core_x0 < 0.1}] \
    "entry buffers upright against the west edge, pins facing across the channel ($west_orient $east_orient)"
set lane_count [llength $lanes]
set north_count [expr {($lane_count + 1) / 2}]
set north 0
set south 0
set lanes_east 0
foreach lane $lanes {
    lassign $lane inst x0 y0 x1 y1 orient
    judge [expr {$orient eq "R0"}] "[$inst getName] upright with its pins west ($orient)"
    if {$y0 > $core_ym} {
        incr north
    } else {
        incr south
    }
    set lanes_east [expr {max($lanes_east, $x1)}]
    judge [expr {$x0 > $east_x1}] "[$inst getName] east of the entry buffers"
}
judge [expr {$north == $north_count && $south == $lane_count - $north_count}] \
    "lane rows: $north north and $south south for $lane_count lanes"
lassign $switch inst x0 y0 x1 y1 orient
judge [expr {$orient eq "R0" && $x0 > $lanes_east && $y0 < $core_ym && $y1 > $core_ym}] "switch memory closes the rows on the east ($orient)"
lassign $distance inst x0 y0 x1 y1 orient
judge [expr {$orient eq "R0" && $core_x1 - $x1 < 0.1}] "distance memory against the east edge ($orient)"

# keep-outs: no cell within the halo, and a low-density band on each pin side
set cells_in_halo 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
            [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
            incr cells_in_halo
        }
    }
}
judge [expr {$cells_in_halo == 0}] "no cell within $macro_halo um of a macro ($cells_in_halo)"
foreach macro $macros {
    set mbox [$macro getBBox]
    set pins_east [expr {[$macro getOrient] eq "MY"}]
    set band_found 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        set beside [expr {$pins_east ? [$bbox xMin] >= [$mbox xMax] && [$bbox xMin] - [$mbox xMax] < 3 * $macro_halo * $dbu
                                     : [$bbox xMax] <= [$mbox xMin] && [$mbox xMin] - [$bbox xMax] < 3 * $macro_halo * $dbu}]
        if {$beside && [$bbox yMin] <= [$mbox yMin] && [$bbox yMax] >= [$mbox yMax] && [$blockage isSoft] &&
            [um [$bbox dx]] >= $pin_band_least - 0.06} {
            set band_found 1
        }
    }
    judge $band_found "[$macro getName] has a hold-buffer band on its pin side"
}

# pins by side and layer
set side_counts {}
set die_x1 [$die xMax]
set die_y1 [$die yMax]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern wanted} $spec_sides {
        if {[string match $pattern $name]} {
            set side $wanted
            break
        }
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
        judge 0 "port $name has a pin"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= $die_x1 ? "east" :
                     [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= $die_y1 ? "north" : "inside"}]
    set wanted_layer [expr {$found in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    if {$found ne $side || $layer ne $wanted_layer} {
        judge 0 "port $name on the $found edge on $layer, wanted $side"
    } else {
        dict incr side_counts $side
    }
    if {$name eq "clk"} {
        set middle [expr {($die_x1 + [$die xMin]) / 2.0}]
        judge [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) < 0.05 * [$die dx]}] \
            [format "clk at %.2f um, mid-south" [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]]
    }
}
judge 1 "ports on their sides: $side_counts"

# routing layers
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set clock_low [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set clock_high [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
judge [expr {$max_layer eq $spec_top_signal_layer}] "signal routing $min_layer to $max_layer"
judge [expr {[list $clock_low $clock_high] eq $spec_trunk_layers}] "clock trunk routing $clock_low to $clock_high"
set top_level [[$tech findLayer $spec_top_signal_layer] getRoutingLevel]
set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_signal
        }
    }
}
judge [expr {$high_signal == 0}] "no signal wire above $spec_top_signal_layer ($high_signal)"
set reserved_obstructions {}
foreach obstruction [$block getObstructions] {
    dict incr reserved_obstructions [[[$obstruction getBBox] getTechLayer] getName]
}
foreach layer_name $spec_reserved_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [llength [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]]
    set wanted [expr {($tracks + $spec_reserved_period - 1) / $spec_reserved_period}]
    set have [expr {[dict exists $reserved_obstructions $layer_name] ? [dict get $reserved_obstructions $layer_name] : 0}]
    judge [expr {$have == $wanted}] "$have of $tracks $layer_name tracks reserved, wanted $wanted"
}

# scan chains
# Spare flops stand off the chains with their inputs tied.
set plain_flops 0
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[regexp {^S?DFF|^SDF} $master]} {
            incr spare_flops
        }
    } elseif {[regexp {^DFF} $master]} {
        incr plain_flops
    } elseif {[regexp {^SDF} $master]} {
        dict set scan_flops [$inst getName] $inst
    }
}
judge [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops plain)"
# Next scan input or scan output behind a net, through the buffers and inverters that repair put there.
proc chain_next {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} {
                lappend found [$term getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
                continue
            }
            set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
            if {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chains 0
set on_chains 0
set longest 0
foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain]} continue
    incr chains
    set net [$term getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            set end [expr {[llength $next] ? "a fork" : "nothing"}]
            break
        }
        set next [lindex $next 0]
        if {[string match scan_out* $next]} {
            set end $next
            break
        }
        incr length
        set net [[$next findITerm QN] getNet]
        if {$length > [dict size $scan_flops]} {
            error "floorplan check: chain $chain loops"
        }
    }
    incr on_chains $length
    set longest [expr {max($longest, $length)}]
    judge [expr {$end eq "scan_out\[$chain\]" && $length <= $spec_chain_length}] \
        "chain $chain: $length flops from scan_in\[$chain\] to $end"
}
judge [expr {$chains == $spec_chains}] "$chains chains"
judge [expr {$on_chains == [dict size $scan_flops]}] \
    "$on_chains of [dict size $scan_flops] scan flops on chains, longest $longest ($spare_flops spare flops apart)"

set report [open $::env(REPORT) w]
foreach line $findings {
    if {[string match MISS* $line] || ![string match "pass  chain *" $line]} {
        puts $line
    }
    puts $report $line
}
close $report
if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
