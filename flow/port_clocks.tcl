# Port registers onto clock leaves near the mean arrival
# Port budgets count from the registers' mean clock arrival, so every register on a port path must sit close to
# it. The tree builder balances its clusters only as a whole, so each port register that lies outside the band
# at the slow corner moves its clock pin to a nearby leaf net whose sinks arrive nearer the mean, or to a leaf
# buffer of its own. The caller has the tree built, the SDC read with the tree, and the parasitics estimated.

# midway between early and late arrival at a register clock pin, in ps, or "" where the clock does not reach it
proc clock_arrival_ps {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# registers whose data pins are reached from an input port, and registers that drive an output port
proc port_registers {} {
    set found {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk scan_en test_mode}} continue
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            dict set found [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
        }
    }
    foreach port [all_outputs] {
        foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
            dict set found [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
        }
    }
    return [dict keys $found]
}

# The gate or port at the head of a clock net, through the tree's buffers. A register may only move between leaves
# with the same head, or it would change its clock gate or its clock.
proc clock_head {net} {
    global clock_buffers clock_root_buffer
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "port:[$net getName]"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
            return "cell:[$inst getName]"
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "port clocks: clock buffer [$inst getName] has no input net"
        }
        set net [$input getNet]
    }
}

proc move_port_clocks {band radius most_added wire_ps_per_um port_clock_buffer stage} {
    global report_dir macro_masters clock_buffers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $report_dir/${stage}_port_clocks.txt w]

    # arrival of every register clock pin, and of each leaf net as the mean of its registers
    foreach clock {clk cfg_clk} {
        set total 0.0
        set count 0
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] in $macro_masters} continue
            set time [clock_arrival_ps $pin $clock slow]
            if {$time eq ""} continue
            set name [get_full_name $cell]
            set arrival($name) $time
            set clock_of($name) $clock
            set total [expr {$total + $time}]
            incr count
            set net [[[$block findInst $name] findITerm CLK] getNet]
            lappend leaf_times([$net getName]) $time
        }
        set mean($clock) [expr {$total / $count}]
        puts $report [format "clock %s registers %d mean_ps %.1f band_ps %.1f" $clock $count $mean($clock) $band]
    }
    foreach net [array names leaf_times] {
        set times $leaf_times($net)
        set leaf_mean($net) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }

    set moved 0
    set kept 0
    foreach name [port_registers] {
        if {![info exists arrival($name)]} continue
        set clock $clock_of($name)
        set offset [expr {$arrival($name) - $mean($clock)}]
        if {abs($offset) <= $band} continue
        set inst [$block findInst $name]
        set clock_pin [$inst findITerm CLK]
        set own [$clock_pin getNet]
        set own_head [clock_head $own]
        lassign [$inst getLocation] x y

        # the leaf within reach that brings the register closest to the mean, counting wire as well
        set best ""
        set best_score 0
        foreach net [array names leaf_mean] {
            set leaf [$block findNet $net]
            if {$leaf eq "NULL" || $leaf eq $own} continue
            if {[info exists added($net)] && $added($net) >= $most_added} continue
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
            if {$distance > $radius} continue
            set gap [expr {abs($leaf_mean($net) - $mean($clock))}]
            if {$gap > $band} continue
            if {![info exists head($net)]} {
                set head($net) [clock_head $leaf]
            }
            if {$head($net) ne $own_head} continue
            set score [expr {$gap + $wire_ps_per_um * $distance}]
            if {$best eq "" || $score < $best_score} {
                set best $leaf
                set best_score $score
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            if {$offset > 0} {
                lappend late([$own getName]) $inst
            } else {
                puts $report [format "kept %s offset_ps %+.1f: no leaf within %.0f um nearer the mean" $name $offset \
                    $radius]
                incr kept
            }
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $best
        incr added([$best getName])
        puts $report [format "moved %s offset_ps %+.1f from %s to %s leaf_offset_ps %+.1f at %.1f um under %s" $name \
            $offset [$own getName] [$best getName] [expr {$leaf_mean([$best getName]) - $mean($clock)}] $best_distance \
            $own_head]
        incr moved
    }
    # A late register with no such leaf gets a leaf buffer of its own, with the others of its leaf, on the net
    # that drives its leaf buffer. The new buffer stands beside that net's driver, where the edge is still sharp,
    # because at the far end of the branch the slow input edge alone cost a buffer 46 ps at SS.
    set added_buffers 0
    foreach net [lsort [array names late]] {
        set leaf [$block findNet $net]
        set driver [[$leaf getFirstOutput] getInst]
        set branch [[$driver findITerm A] getNet]
        lassign [[[$branch getFirstOutput] getInst] getLocation] branch_x branch_y
        set master [[ord::get_db] findMaster $port_clock_buffer]
        set buffer [odb::dbInst_create $block $master port_clock_buffer_$added_buffers]
        set output [odb::dbNet_create $block port_clock_net_$added_buffers]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $branch
        [$buffer findITerm Y] connect $output
        $buffer setLocation $branch_x $branch_y
        $buffer setPlacementStatus PLACED
        foreach inst $late($net) {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $output
            puts $report [format "buffered %s from %s to %s on %s" [$inst getName] $net [$output getName] [$branch getName]]
            incr moved
        }
        incr added_buffers
    }
    puts $report "port registers moved $moved kept $kept, leaf buffers added $added_buffers"
    close $report
}
