# Hold repair by endpoint class, with the library's hold cells in front of each endpoint's own pin
#
# Every endpoint under its class's margin gets the smallest hold cell whose delay at FF covers the miss, if the
# endpoint's setup slack takes that cell's delay at SS with the guard to spare, else the largest that it takes.
# The delays are those into a flop's pin, or into an SRAM input for the heavy classes.
# After each pass the caller's retime script legalizes and re-times the design, and the next pass takes what is
# left, up to the pass limit. The classes come from scripts/endpoint_classes.tcl, which the caller sources after
# the SDC. Returns the cells added.

proc repair_hold_classes {stage margins passes retime} {
    global hold_cells hold_heavy_classes hold_setup_guard report_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added {}
    set log [open $report_dir/${stage}_hold_cells.txt w]
    puts $log [join {pass endpoint class slack_ps setup_ps cell} "\t"]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set misses {}
        foreach endpoint [all_registers -data_pins] {
            set class [endpoint_class $endpoint]
            if {![dict exists $margins $class]} continue
            set slack [get_property $endpoint slack_min]
            if {![string is double -strict $slack] || $slack >= [dict get $margins $class]} continue
            lappend misses [list $endpoint $class $slack [get_property $endpoint slack_max]]
        }
        set skipped 0
        foreach miss $misses {
            lassign $miss endpoint class slack setup
            set need [expr {[dict get $margins $class] - $slack}]
            set chosen ""
            foreach {cell delays} $hold_cells {
                lassign $delays fast slow heavy_fast heavy_slow
                if {$class in $hold_heavy_classes} {
                    set fast $heavy_fast
                    set slow $heavy_slow
                }
                if {[string is double -strict $setup] && $setup - $slow < $hold_setup_guard} break
                set chosen $cell
                if {$fast >= $need} break
            }
            puts $log [join [list $pass [get_full_name $endpoint] $class [format %.2f $slack] \
                [expr {[string is double -strict $setup] ? [format %.1f $setup] : "-"}] \
                [expr {$chosen eq "" ? "none" : $chosen}]] "\t"]
            if {$chosen eq ""} {
                incr skipped
                continue
            }
            set iterm [$block findITerm [get_full_name $endpoint]]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend added [insert_buffer -buffer_cell $chosen -load_pins [list $endpoint] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name hold_$class -net_name hold_net_$class]
        }
        puts "$stage hold cells: pass $pass, [llength $misses] endpoints under their margin,\
            $skipped left for want of setup slack"
        if {[llength $misses] == $skipped} break
        uplevel #0 $retime
    }
    close $log
    foreach inst $added {
        set_dont_touch $inst
    }
    return $added
}
