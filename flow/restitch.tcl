# Scan chains ordered by clock leaf, once the tree is built
#
# Each chain keeps its flops and its pins. Within a chain the flops of one leaf buffer follow each other, so
# that most scan links launch and capture on the same leaf net and see no skew. A leaf's flops in the chain
# form a group, and the groups follow the first stitch's path by their centre: up the west half of the
# chain's strip and down the east half. Spare flip-flops stand off the chains on their tie nets and are left as
# they are.

source [file dirname [info script]]/scan_nets.tcl

# The flop or port that drives a scan input, through the buffers and inverters that placement put on the net.
proc scan_source {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "restitch: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            return $inst
        }
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            error "restitch: scan input net [$net getName] is driven by [$inst getName], not a flop, buffer or inverter"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# chains as stitched
set next {}
set first {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [string match spare_* [$inst getName]]} continue
    set source [scan_source [$scan_input getNet]]
    if {$source eq "port"} {
        lappend first $inst
    } else {
        dict set next $source $inst
    }
}

set chain_count [llength [lmap term [$block getBTerms] {
    if {![string match scan_in* [$term getName]]} continue
    set term
}]]
if {[llength $first] != $chain_count} {
    error "restitch: [llength $first] flops follow a scan input port, and there are $chain_count chains"
}

# the first flop of each chain, found before any chain changes
set heads {}
foreach inst $first {
    set net [[$inst findITerm SI] getNet]
    while {![llength [$net getBTerms]]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    set port [[lindex [$net getBTerms] 0] getName]
    if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
        error "restitch: [$inst getName] follows port $port, not a scan input"
    }
    dict set heads $chain $inst
}

set report [open $report_dir/scan_chains.txt w]
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set out_term [$block findBTerm scan_out\[$chain\]]

    set head [dict get $heads $chain]
    set flops [list $head]
    while {[dict exists $next [lindex $flops end]]} {
        lappend flops [dict get $next [lindex $flops end]]
        if {[llength $flops] > $max_chain_length} {
            error "restitch: chain $chain holds more than $max_chain_length flops"
        }
    }
    set head_net [[$head findITerm SI] getNet]
    set tail_net [[[lindex $flops end] findITerm QN] getNet]

    # groups by leaf net, each with its centre
    set groups {}
    set xs {}
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lassign [$inst getLocation] x y
        dict lappend groups $leaf [list $x $y $inst]
        lappend xs $x
    }
    set xs [lsort -integer $xs]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    dict for {leaf members} $groups {
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        set centre_x [expr {$sum_x / [llength $members]}]
        set centre_y [expr {$sum_y / [llength $members]}]
        if {$centre_x < $middle} {
            lappend up [list $centre_y $members]
        } else {
            lappend down [list $centre_y $members]
        }
    }
    set order {}
    foreach group [lsort -integer -index 0 $up] {
        lappend order {*}[lmap member [lsort -integer -index 1 [lindex $group 1]] {lindex $member 2}]
    }
    foreach group [lsort -integer -decreasing -index 0 $down] {
        lappend order {*}[lmap member [lsort -integer -decreasing -index 1 [lindex $group 1]] {lindex $member 2}]
    }
    if {[llength $order] != [llength $flops]} {
        error "restitch: chain $chain lost flops in its order"
    }

    # Every scan input joins its new source's output net directly. Buffers that then drive nothing go.
    set previous $head_net
    set left {}
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        set old [$scan_input getNet]
        if {$old ne $previous} {
            $scan_input disconnect
            $scan_input connect $previous
            lappend left $old
        }
        set previous [[$inst findITerm QN] getNet]
    }

    # The output port's path is traced back through buffers and inverters to the last net that it shares with
    # other loads, and the pin on that net moves to the new last flop.
    if {$previous ne $tail_net} {
        set tap $out_term
        set net [$out_term getNet]
        while {1} {
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr loads
                }
            }
            set driver [[$net getFirstOutput] getInst]
            set cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
            if {$loads > 1 || [$driver findITerm SI] ne "NULL" ||
                (![get_property $cell is_buffer] && ![get_property $cell is_inverter])} break
            set tap [$driver findITerm A]
            set net [$tap getNet]
        }
        $tap disconnect
        $tap connect $previous
    }
    foreach net $left {
        remove_unloaded $net
    }

    incr total [llength $order]
    puts $report [format "chain %d length %d first %s last %s leaves %d" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName] [dict size $groups]]
}
close $report

set spares 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [string match spare_* [$inst getName]]} {
        incr spares
    }
}
set flop_count [expr {[llength [lmap inst [$block getInsts] {expr {[$inst findITerm SI] eq "NULL" ? [continue] : 1}}]] - $spares}]
if {$total != $flop_count} {
    error "restitch: $total flops in the chains, $flop_count scan flops outside the spares"
}
puts "restitch: $total flops in $chain_count chains by clock leaf, $spares spare flops left off"
