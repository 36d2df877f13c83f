# Clock insertion delay, skew and clock-tree slew of the final layout at one corner and mode
# Environment: PLATFORM_DIR, DEF, SPEF (empty for a placement estimate), CORNER (SS, TT or FF), MODE, SDC, REPORT, and LATENCY_LIMITS
# (clock and picoseconds in pairs, empty where no insertion delay is judged). Exits 1 on any miss.

source [file dirname [info script]]/../flow/settings.tcl

# libraries and layout
foreach flavour $threshold_flavours {
    set vt [dict get {L LVT SL SLVT R RVT} $flavour]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_$::env(CORNER)_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_$::env(CORNER)_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
read_lef $tech_lef
foreach flavour $threshold_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics
# Without a SPEF the wires are estimated from placement, which serves a look at the tree before routing.
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted $::env(SPEF)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
# Insertion delay is the tree's own delay, so the on-chip variation derates of the SDC are taken off.
unset_timing_derate
# The timer passes no rising edge through a clock gate whose test enable is held at 1, as in shift mode, and
# would leave those registers out. The held value changes no delay on the tree, so it is released here.
unset_case_analysis [get_ports test_mode]

set lines [list "corner $::env(CORNER) mode $::env(MODE) parasitics $parasitics"]
set failed 0

# insertion delay and skew, at the active edge of every register and macro clock pin
# Arrivals count from the edge at the clock port, a generated clock's too, so they include the path to its gate.
array set limit $::env(LATENCY_LIMITS)
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    if {![llength $sinks]} {
        lappend lines "clock $name sinks 0"
        set failed 1
        continue
    }
    set latest -1e9
    set earliest 1e9
    set total 0.0
    set register_total 0.0
    set register_count 0
    set macro_arrivals {}
    foreach pin $sinks {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
            error "clock figures: no arrival at [get_full_name $pin]"
        }
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        if {$early < $earliest} {
            set earliest $early
            set earliest_pin [get_full_name $pin]
        }
        set total [expr {$total + ($late + $early) / 2.0}]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            lappend macro_arrivals [expr {($late + $early) / 2.0}]
        } else {
            set register_total [expr {$register_total + ($late + $early) / 2.0}]
            incr register_count
        }
    }
    set line [format "clock %s sinks %d insertion_max_ps %.1f insertion_mean_ps %.1f insertion_min_ps %.1f skew_ps %.1f latest %s earliest %s" \
        $name [llength $sinks] $latest [expr {$total / [llength $sinks]}] $earliest [expr {$latest - $earliest}] $latest_pin $earliest_pin]
    if {[info exists limit($name)]} {
        set verdict [expr {$latest <= $limit($name) ? "PASS" : "FAIL"}]
        append line [format " limit_ps %g %s" $limit($name) $verdict]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
    }
    lappend lines $line
    # The SRAMs are clocked ahead of the registers on purpose (hold plan), so their offset is given apart.
    if {[llength $macro_arrivals] && $register_count} {
        set mean [expr {$register_total / $register_count}]
        set offsets [lsort -real [lmap arrival $macro_arrivals {expr {$arrival - $mean}}]]
        lappend lines [format "clock %s macros %d offset_from_register_mean_ps %.1f to %.1f" $name \
            [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
    }
}
foreach name [array names limit] {
    if {![llength [get_clocks -quiet $name]]} {
        lappend lines "clock $name is not in the SDC of this mode FAIL"
        set failed 1
    }
}

# clock-path transition limit of the SDC, if it sets one
set slew_limit ""
foreach file $::env(SDC) {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![string match "*-clock_path*" $line]} continue
        if {![regexp {\s(\d+(?:\.\d+)?)\s} "$line " -> value]} {
            error "clock figures: no value in $file: $line"
        }
        if {$slew_limit eq "" || $value < $slew_limit} {
            set slew_limit $value
        }
    }
    close $handle
}

# slew at every pin of the clock network: root, buffers, gates, and the clock pins of registers and macros
set worst 0.0
set worst_pin ""
set tree_pins 0
set over {}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    incr tree_pins
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || abs($slew) > 1e6} {
        error "clock figures: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
        lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
}
set line [format "clock_tree_pins %d slew_max_ps %.1f at %s" $tree_pins $worst $worst_pin]
if {$slew_limit eq ""} {
    append line " clock_path_limit none"
} else {
    append line [format " clock_path_limit_ps %g over %d %s" $slew_limit [llength $over] [expr {[llength $over] ? "FAIL" : "PASS"}]]
    if {[llength $over]} {
        set failed 1
        lappend lines "over the limit: [lrange $over 0 9]"
    }
}
lappend lines $line
if {$tree_pins == 0} {
    lappend lines "no clock network found FAIL"
    set failed 1
}

lappend lines [expr {$failed ? "CLOCK FIGURES FAIL" : "CLOCK FIGURES PASS"}]
set report [open $::env(REPORT) w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
exit $failed
