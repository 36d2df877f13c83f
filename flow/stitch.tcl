# Scan chains stitched by location

set scan_inputs [lsort -dictionary [lmap term [$block getBTerms] {
    if {![string match scan_in* [$term getName]]} continue
    set term
}]]
set chains [llength $scan_inputs]
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count > $chains * $max_chain_length} {
    error "stitch: $count flops do not fit $chains chains of $max_chain_length"
}

source [file dirname [info script]]/scan_nets.tcl

# The flops are cut by x into as many strips as there are chains, with equal counts. Each chain climbs the
# west half of its strip and comes down the east half, so it starts and ends near its south pins.
set report [open $report_dir/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set stop [expr {($chain + 1) * $count / $chains}]
    set strip [lrange $flops $start [expr {$stop - 1}]]
    set start $stop
    set middle [lindex $strip [expr {[llength $strip] / 2}] 0]
    set up {}
    set down {}
    foreach flop $strip {
        if {[lindex $flop 0] < $middle} {
            lappend up $flop
        } else {
            lappend down $flop
        }
    }
    set order [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]]

    set in_term [$block findBTerm scan_in\[$chain\]]
    set out_term [$block findBTerm scan_out\[$chain\]]
    set previous [port_net $in_term]
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }
    set tied [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    remove_unloaded $tied
    puts $report [format "chain %d length %d first %s last %s" $chain [llength $order] \
        [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
}
close $report
puts "stitch: $count flops in $chains chains"
