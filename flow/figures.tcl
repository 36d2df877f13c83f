# Stage figures for the run table: slack at both corners, cells, area and SLVT share

proc write_figures {stage} {
    global report_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set figures [list \
        setup_wns_ps [format %.1f [worst_slack -max -scene slow]] \
        setup_tns_ps [format %.1f [total_negative_slack -max -scene slow]] \
        hold_wns_slow_ps [format %.1f [worst_slack -min -scene slow]] \
        hold_wns_fast_ps [format %.1f [worst_slack -min -scene fast]] \
        cells $cells \
        cell_area_um2 [format %.1f $cell_area] \
        slvt_share [format %.4f [expr {$cells ? double($slvt) / $cells : 0}]]]
    set out [open $report_dir/${stage}_figures.txt w]
    foreach {key value} $figures {
        puts $out "$key $value"
        puts "$stage $key $value"
    }
    close $out
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock -fields {slew cap fanout} \
        > $report_dir/${stage}_setup.txt
    report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock > $report_dir/${stage}_hold.txt
}

# Insertion delay and the spread of register clock arrivals around their mean, per clock and corner. An arrival is
# taken midway between its early and late reading, so that the derates cancel. Macros and gates are no sinks.
proc write_clock_figures {stage} {
    global report_dir
    set out [open $report_dir/${stage}_clocks.txt w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {![get_property [get_property $pin instance] is_macro]} {
                lappend pins $pin
            }
        }
        foreach scene {slow fast} {
            set latest 0.0
            set times {}
            foreach pin $pins {
                with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
                # A register behind the divider is also reached by the core clock, and counts for its own clock.
                if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                    if {![regexp {\(\S+ \^\) r [-0-9.]+:[-0-9.]+} $text]} {
                        error "clock figures: no rising arrival at [get_full_name $pin]"
                    }
                    continue
                }
                lappend times [expr {($early + $late) / 2}]
                set latest [expr {max($latest, $late)}]
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low [expr {[tcl::mathfunc::min {*}$times] - $mean}]
            set high [expr {[tcl::mathfunc::max {*}$times] - $mean}]
            set line [format "%s %s sinks %d mean_ps %.1f spread_ps %.1f %+.1f latest_late_ps %.1f" \
                $name $scene [llength $times] $mean $low $high $latest]
            puts $out $line
            puts "$stage $line"
        }
    }
    close $out
    report_clock_latency -scenes slow > $report_dir/${stage}_latency.txt
    report_clock_skew > $report_dir/${stage}_skew.txt
}

# Router violations left in the stage's report, antenna violations and wire length by layer
proc write_route_figures {stage antennas} {
    global report_dir
    set violations 0
    set report $report_dir/${stage}_drc.rpt
    if {[file exists $report]} {
        set in [open $report]
        foreach line [split [read $in] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr violations
            }
        }
        close $in
    }
    set lengths {}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
            dict incr lengths [[$shape getTechLayer] getName] $length
        }
    }
    set out [open $report_dir/${stage}_route.txt w]
    foreach {key value} [list router_violations $violations antenna_violations $antennas] {
        puts $out "$key $value"
        puts "$stage $key $value"
    }
    foreach layer [lsort [dict keys $lengths]] {
        set line [format "wire_%s_um %.1f" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
        puts $out $line
        puts "$stage $line"
    }
    close $out
    return [expr {$violations + $antennas}]
}
