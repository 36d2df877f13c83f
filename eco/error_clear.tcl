# Metal-only ECO of release 1.2: a write to ERROR_COUNT clears it, built from spare cells of the 1.1 layout
# Environment: PLATFORM_DIR, START_DEF (routed 1.1 DEF), CHAINS (its chain report), ECO_DIR, THREADS, and
# ROUTE_ARGS (more words for the detailed route, none by default)

source [file dirname [info script]]/../flow/settings.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set_thread_count $::env(THREADS)

# The held wires become special wires in this session, so it reads the DEF and never writes a database.
read_lef $tech_lef
foreach flavour $threshold_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(START_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$inst getName] has no output"
}

# The output net of the last buffer behind an input port
proc port_input_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[output_pin $inst] getNet]
    }
    return $net
}

# the one load of a net that is a cell of the given kind
proc only_load {net pattern} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp $pattern [[[$iterm getInst] getMaster] getName]]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "eco: [$net getName] has [llength $found] loads of kind $pattern"
    }
    return [lindex $found 0]
}

# spare cells
# A spare is free while every input is on its set's tie net and its output is open. Each gate of the plan takes
# the free spare of its kind that stands nearest to the pins that it joins.
set used_spares {}

proc spare_is_free {inst} {
    if {[lsearch -exact $::used_spares [$inst getName]] >= 0} {
        return 0
    }
    regexp {^(spare_.*_\d+)_[a-z0-9]+$} [$inst getName] -> prefix
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne "${prefix}_low"} {
                return 0
            }
        }
    }
    return 1
}

proc nearest_spare {kind points} {
    set x 0
    set y 0
    foreach point $points {
        lassign $point px py
        set x [expr {$x + $px / double([llength $points])}]
        set y [expr {$y + $py / double([llength $points])}]
    }
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "spare_*_$kind" [$inst getName]] || ![spare_is_free $inst]} continue
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare of kind $kind"
    }
    lappend ::used_spares [$best getName]
    return $best
}

proc net_points {nets} {
    set points {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lappend points [centre [$iterm getInst]]
        }
    }
    return $points
}

# changed nets
set changed {}
proc touch {net} {
    if {[lsearch -exact $::changed $net] < 0} {
        lappend ::changed $net
    }
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}

# address decode on cfg_clk
# The clear register takes write_done && write_mapped && write_index == ERROR_COUNT outside the bus reset. The
# 1.1 netlist has the write enable of the configuration registers, reset_q && write_done && write_mapped, at
# the inverter behind the OR2 that takes write_mapped inverted. With the address aligned and at most 6
# (write_mapped), index bits 2 and 1 (awaddr[4] and awaddr[3]) high leave only index 6. The decode takes
# the enable from that inverter, whose drive is the strongest on the latest paths from s_axil_awaddr[0].
set address_3 [port_input_net s_axil_awaddr[3]]
set address_4 [port_input_net s_axil_awaddr[4]]
set aligned [[output_pin [[only_load [port_input_net s_axil_awaddr[0]] {^NOR2}] getInst]] getNet]
set unmapped [[output_pin [[only_load $aligned {^NAND2}] getInst]] getNet]
set enable_gate [[only_load $unmapped {^OR2}] getInst]
set write_enable [[output_pin [[only_load [[output_pin $enable_gate] getNet] {^INV}] getInst]] getNet]
puts "eco: write enable [$write_enable getName], awaddr\[3\] [$address_3 getName], awaddr\[4\] [$address_4 getName]"

set select [nearest_spare gate3 [net_points [list $write_enable $address_3 $address_4]]]
set select_net [new_net eco_clear_next]
move_pin [$select findITerm A] $write_enable
move_pin [$select findITerm B] $address_3
move_pin [$select findITerm C] $address_4
[output_pin $select] connect $select_net

# clear register
# The spare flop moves from its clk leaf to the cfg_clk leaf of the AXI4-Lite registers nearest to it.
set flop [nearest_spare flop [list [centre $select]]]

# Spare gates before D give the paths from the AXI4-Lite inputs their hold margin at the fast corner: a
# buffer, then an AND2 and an OR2 with their inputs joined. In shift mode those inputs are timed against
# the mean arrival of clk, which the cfg_clk leaves follow by about 27 ps, and the hold check of D is
# timed in that mode too.
set delay [nearest_spare buffer [list [centre $select] [centre $flop]]]
set next_net [new_net eco_clear_d]
move_pin [$delay findITerm A] $select_net
[output_pin $delay] connect $next_net
foreach kind {and2 or2} index {2 3} {
    set delay [nearest_spare $kind [list [centre $flop]]]
    move_pin [$delay findITerm A] $next_net
    move_pin [$delay findITerm B] $next_net
    set next_net [new_net eco_clear_d$index]
    [output_pin $delay] connect $next_net
}
move_pin [$flop findITerm D] $next_net
set bus_register [find_inst {u_cfg.s_axil_awready$_SDFF_PP0_}]
set bus_clock_leaves {}
foreach inst [$block getInsts] {
    if {[string match {u_cfg.*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set leaf [pin_net $inst CLK]
        if {[lsearch -exact $bus_clock_leaves $leaf] < 0} {
            lappend bus_clock_leaves $leaf
        }
    }
}
set best ""
lassign [centre $flop] fx fy
foreach leaf $bus_clock_leaves {
    lassign [centre [[$leaf getFirstOutput] getInst]] lx ly
    set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
    }
}
move_pin [$flop findITerm CLK] $best
set clear_net [new_net eco_clear_n]
[$flop findITerm QN] connect $clear_net
puts "eco: clear register [$flop getName] on [$best getName]"

# counter reset
# The error_count registers take the core reset through one net of the reset tree. Its pins in their
# next-state cones move to NAND2(rst_n_core, clear_n), which is the reset or the clear.
proc reset_polarity {net} {
    # 1 where the net follows rst_n_core, 0 where it is its complement, "" off the reset tree
    set polarity 1
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match {rst_n_core*} [$inst getName]]} {
            return [expr {[[$driver getMTerm] getName] eq "QN" ? !$polarity : $polarity}]
        }
        if {[string match INV* $master]} {
            set polarity [expr {!$polarity}]
        } elseif {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

set counters {}
foreach inst [$block getInsts] {
    if {[regexp {^u_sequencer\.error_count\\?\[\d+\\?\]} [$inst getName]]} {
        lappend counters $inst
    }
}
if {[llength $counters] != 16} {
    error "eco: [llength $counters] error_count registers"
}
set reset_pins {}
set reset_gates {}
foreach counter $counters {
    set pending [list [pin_net $counter D]]
    set seen {}
    set found 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set input [$iterm getNet]
            if {[reset_polarity $input] eq "0"} {
                if {[lsearch -exact $reset_pins $iterm] < 0} {
                    lappend reset_pins $iterm
                    lappend reset_gates $inst
                }
                set reset_net $input
                incr found
            } elseif {[reset_polarity $input] eq ""} {
                lappend pending $input
            }
        }
    }
    if {$found != 1} {
        error "eco: [$counter getName] takes the reset at $found pins"
    }
}
# Each gate whose reset pin moves must feed error_count registers alone.
foreach inst $reset_gates {
    set pending [list [[output_pin $inst] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match SDFH* [[$load getMaster] getName]]} {
                if {[lsearch -exact $counters $load] < 0 || [[$iterm getMTerm] getName] ne "D"} {
                    error "eco: [$inst getName] also feeds [$load getName]"
                }
            } else {
                lappend pending [[output_pin $load] getNet]
            }
        }
    }
}
puts "eco: counter reset [$reset_net getName], [llength $reset_pins] pins"

set reset_gate [nearest_spare nand2 [lmap iterm $reset_pins {centre [$iterm getInst]}]]
lassign [centre $reset_gate] gx gy
set best ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [reset_polarity $net] ne "1"} continue
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] px py
        set distance [expr {abs($px - $gx) + abs($py - $gy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
}
set counter_reset [new_net eco_error_count_reset]
move_pin [$reset_gate findITerm A] $best
move_pin [$reset_gate findITerm B] $clear_net
[output_pin $reset_gate] connect $counter_reset
foreach iterm $reset_pins {
    move_pin $iterm $counter_reset
}
puts "eco: reset gate [$reset_gate getName] from [$best getName]"

# scan
# The clear register joins the chain link between two AXI4-Lite registers that costs the least wire. A spare
# inverter after it keeps the polarity of the chain as in 1.1.
set best ""
foreach inst [$block getInsts] {
    if {![string match {u_cfg.*} [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_net [pin_net $inst SI]
    set driver [$scan_net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} continue
    if {![string match {u_cfg.*} [[$driver getInst] getName]]} continue
    lassign [centre [$driver getInst]] ax ay
    lassign [centre $inst] bx by
    set added [expr {abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy) - abs($ax - $bx) - abs($ay - $by)}]
    if {$best eq "" || $added < $best_added} {
        set best $inst
        set best_added $added
    }
}
set next_flop $best
set scan_net [pin_net $next_flop SI]
set previous_flop [[$scan_net getFirstOutput] getInst]
set polarity [nearest_spare inverter [list [centre $flop] [centre $next_flop]]]
set scan_out_net [new_net eco_clear_scan]
move_pin [$flop findITerm SI] $scan_net
move_pin [$polarity findITerm A] $clear_net
[output_pin $polarity] connect $scan_out_net
move_pin [$next_flop findITerm SI] $scan_out_net
move_pin [$flop findITerm SE] [pin_net $next_flop SE]
puts "eco: chain link [$previous_flop getName] -> [$flop getName] -> [$next_flop getName]"

# The chain is found by tracing back from the clear register to its scan input port.
set net [pin_net $flop SI]
set chain ""
while {$chain eq ""} {
    foreach bterm [$net getBTerms] {
        regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain
    }
    if {$chain ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco: the chain of [$flop getName] starts at no scan input"
    }
    set inst [$driver getInst]
    set net [pin_net $inst [expr {[string match SDFH* [[$inst getMaster] getName]] ? "SI" : "A"}]]
}
set in [open $::env(CHAINS)]
set out [open $eco_dir/scan_chains.txt w]
foreach line [split [string trimright [read $in] \n] \n] {
    if {[regexp {^chain (\d+) length (\d+) (.*)$} $line -> index length rest] && $index == $chain} {
        set line "chain $index length [expr {$length + 1}] $rest"
    }
    puts $out $line
}
close $in
close $out
puts "eco: chain $chain takes [$flop getName]"

# reports of the edit
set out [open $eco_dir/endpoints.txt w]
puts $out "[$flop getName]/D [$flop getName]/SI [$next_flop getName]/SI"
foreach counter $counters {
    puts $out "[$counter getName]/D"
}
close $out
set out [open $eco_dir/spares_used.txt w]
puts $out "# spare cells that the ECO uses: name, kind, place in um"
foreach name $used_spares {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $out
set out [open $eco_dir/chain_link.txt w]
puts $out "previous [$previous_flop getName]"
puts $out "inserted [$flop getName]"
puts $out "next [$next_flop getName]"
close $out
set out [open $eco_dir/nets_changed.txt w]
foreach net $changed {
    puts $out [$net getName]
}
close $out
puts "eco: [llength $used_spares] spares, [llength $changed] nets changed"

# wire of the changed nets before the ECO, for the report
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set length 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            incr length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
        }
    }
    return $length
}
set before {}
foreach net $changed {
    dict set before [$net getName] [wire_length $net]
}

# the changed nets lose their wires
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# held wires
# Every other net keeps its wires as special wires, which the routers take as fixed shapes and never move.
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held"

# route the changed nets
set_routing_layers -signal $signal_layers
global_route -verbose
set route_args [expr {[info exists ::env(ROUTE_ARGS)] ? $::env(ROUTE_ARGS) : ""}]
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1 {*}$route_args
write_def $eco_dir/routed.def

# what the route left and what it added
set violations 0
set in [open $eco_dir/route_drc.rpt]
foreach line [split [read $in] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $in
set out [open $eco_dir/nets_wire.txt w]
puts $out "# changed nets: wire before and after the ECO in um"
set total_before 0
set total_after 0
foreach net $changed {
    set length [wire_length $net]
    puts $out [format "%s %.2f %.2f" [$net getName] [expr {[dict get $before [$net getName]] / double($dbu)}] \
        [expr {$length / double($dbu)}]]
    incr total_before [dict get $before [$net getName]]
    incr total_after $length
}
puts $out [format "total %.2f %.2f" [expr {$total_before / double($dbu)}] [expr {$total_after / double($dbu)}]]
close $out
puts [format "eco: %d nets routed, wire %.1f um before and %.1f um after, %d violations" [llength $changed] \
    [expr {$total_before / double($dbu)}] [expr {$total_after / double($dbu)}] $violations]
if {$violations > 0} {
    error "eco: the route left $violations violations, see $eco_dir/route_drc.rpt"
}
