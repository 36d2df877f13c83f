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
