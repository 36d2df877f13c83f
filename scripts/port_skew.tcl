# Clock arrival of the port registers against the mean that the port budgets count from, at one corner and mode
# Environment: PLATFORM_DIR, DEF, SPEF, CORNER, MODE, SDC, BAR_PS and REPORT.
# Exits 1 when a register lies over the bar or when any figure can't be taken.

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

set bar $::env(BAR_PS)
if {![string is double -strict $bar] || $bar <= 0} {
    error "port skew: BAR_PS is '$bar', not a time in ps"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# In shift mode every clock gate is held open by test_mode, and the timer passes no rising edge through a gate
# whose test enable is held at 1, which would leave the gated registers out of the mean. The held value
# changes no delay on the tree, so it is released here.
if {$::env(MODE) eq "shift"} {
    unset_case_analysis [get_ports test_mode]
}

# parasitics
if {$::env(SPEF) eq "" || ![file readable $::env(SPEF)]} {
    error "port skew: no parasitics, SPEF is '$::env(SPEF)'"
}
read_spef $::env(SPEF)

# register arrivals
# A register's arrival is the latency of its clock's rising edge at its clock pin, midway between the early
# and the late arrival with the SDC's derates, as the port budgets take it. Macros, clock gates and dividers
# are no sinks of the tree, so they count neither in the mean nor as port registers. A register that no
# clock reaches is left out of the mean too, and stops the check if it is on a port path.
proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

foreach clock [all_clocks] {
    if {[llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]} {
        error "port skew: [get_name $clock] has falling-edge registers, which this check does not take"
    }
    set edge_time([get_name $clock]) [sta::time_sta_ui [lindex [$clock waveform] 0]]
}
set arrival {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[get_property $cell ref_name] in $macro_masters} {
        set kind($cell_name) macro
        continue
    }
    if {[drives_clock $cell]} {
        set kind($cell_name) gate
        continue
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    foreach {-> name early late} [regexp -all -inline -line {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
        set middle [expr {($early + $late) / 2.0 - $edge_time($name)}]
        dict set arrival $cell_name $name [list $middle $early $late]
    }
    set kind($cell_name) [expr {[dict exists $arrival $cell_name] ? "register" : "unclocked"}]
}
set sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set total 0.0
    set count 0
    dict for {cell_name clocks} $arrival {
        if {[dict exists $clocks $name]} {
            set total [expr {$total + [lindex [dict get $clocks $name] 0]}]
            incr count
        }
    }
    if {$count} {
        dict set sinks $name [list $count [expr {$total / $count}]]
    }
}

# The mean is held against the one that the SDC's own procedure gives, so that the check and the budgets
# cannot drift apart.
dict for {name figures} $sinks {
    set budget_mean [mean_clock_arrival $name]
    if {abs($budget_mean - [lindex $figures 1]) > 0.05} {
        error [format "port skew: mean arrival of %s is %.3f ps here and %.3f ps for the port budgets" \
            $name [lindex $figures 1] $budget_mean]
    }
}

# registers on port paths
# Inputs are traced forward to the timing endpoints and outputs back to the startpoints, through enabled arcs,
# so that a port held by case analysis reaches nothing. Each register is judged against the mean of the
# clock that its port's delay names.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[$source is_top_level_port]} {
            lappend clock_ports [get_full_name $source]
        }
    }
}
set pairs {}
set idle_ports {}
set gates {}
set macro_pins {}
set through {}
foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports} continue
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
        set port_clocks [lsort -unique [lmap end $ends {get_name [get_property $end startpoint_clock]}]]
    } else {
        set reached [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
        set port_clocks [lsort -unique [lmap end $ends {get_name [get_property $end endpoint_clock]}]]
    }
    set registers {}
    foreach pin $reached {
        if {[$pin is_top_level_port]} {
            lappend through $port_name
            continue
        }
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {![info exists kind($cell_name)]} {
            if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
                set kind($cell_name) macro
            } elseif {[drives_clock [get_cells -of_objects $pin]]} {
                set kind($cell_name) gate
            } else {
                set kind($cell_name) unclocked
            }
        }
        if {$kind($cell_name) eq "unclocked"} {
            error "port skew: $port_name reaches [get_full_name $pin], which no rising clock edge reaches"
        }
        switch $kind($cell_name) {
            macro { lappend macro_pins [get_full_name $pin] }
            gate { lappend gates $cell_name }
            register { lappend registers $cell_name }
        }
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} {
        lappend idle_ports $port_name
        continue
    }
    if {![llength $port_clocks] || "" in $port_clocks} {
        error "port skew: $port_name reaches [llength $registers] registers but has no clocked path"
    }
    foreach name $port_clocks {
        foreach cell_name $registers {
            dict set pairs $name $cell_name 1
            lappend ports_of($name,$cell_name) $port_name
        }
    }
}
if {![dict size $pairs]} {
    error "port skew: no register on a port path"
}

# judgement
set lines [list "corner $::env(CORNER) mode $::env(MODE) parasitics $::env(SPEF)" \
    "arrival: rising edge at the clock pin, propagated, midway between early and late with the SDC's derates"]
set failed 0
set worst -1.0
set register_total 0
dict for {name found} $pairs {
    if {![dict exists $sinks $name]} {
        lappend lines "clock $name has no register to take a mean from FAIL"
        set failed 1
        continue
    }
    lassign [dict get $sinks $name] count mean
    set clock_worst -1.0
    set earliest 1e9
    set latest -1e9
    set over 0
    foreach cell_name [dict keys $found] {
        set own [dict get $arrival $cell_name]
        if {[dict exists $own $name]} {
            lassign [dict get $own $name] middle early late
        } else {
            lassign [lindex [dict values $own] 0] middle early late
        }
        set offset [expr {$middle - $mean}]
        set earliest [expr {min($earliest, $offset)}]
        set latest [expr {max($latest, $offset)}]
        if {abs($offset) > $clock_worst} {
            set clock_worst [expr {abs($offset)}]
            set clock_worst_cell $cell_name
        }
        if {abs($offset) > $bar} {
            incr over
            set ports [lsort -unique $ports_of($name,$cell_name)]
            lappend lines [format "over %s clock %s arrival_ps %.1f (early %.1f late %.1f) offset_ps %+.1f ports %d %s" \
                $cell_name [join [dict keys $own]] $middle $early $late $offset [llength $ports] [lindex $ports 0]]
        }
    }
    set verdict [expr {$over ? "FAIL" : "PASS"}]
    lappend lines [format "clock %s port_registers %d offset_ps %+.1f to %+.1f worst_ps %.1f at %s mean_ps %.1f of %d registers bar_ps %g over %d %s" \
        $name [dict size $found] $earliest $latest $clock_worst $clock_worst_cell $mean $count $bar $over $verdict]
    if {$over} {
        set failed 1
    }
    if {$clock_worst > $worst} {
        set worst $clock_worst
        set worst_clock $name
        set worst_cell $clock_worst_cell
        set worst_mean $mean
    }
    incr register_total [dict size $found]
}
set gates [lsort -unique $gates]
set through [lsort -unique $through]
lappend lines [string trim "clock gates on port paths, not judged: [llength $gates] [join $gates]"]
lappend lines "SRAM pins on port paths, not judged: [llength [lsort -unique $macro_pins]]"
lappend lines [string trim "ports with a path to another port, not judged: [llength $through] [join $through]"]
lappend lines [string trim "ports reaching no register: [llength $idle_ports] [join $idle_ports]"]
if {$worst >= 0} {
    lappend lines [format "port_registers %d worst_ps %.1f at %s clock %s mean_ps %.1f bar_ps %g" \
        $register_total $worst $worst_cell $worst_clock $worst_mean $bar]
}
lappend lines [expr {$failed ? "PORT SKEW FAIL" : "PORT SKEW PASS"}]

set report [open $::env(REPORT) w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
exit $failed
