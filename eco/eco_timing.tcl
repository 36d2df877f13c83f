# Setup and hold of the ECO database at one corner and mode, worst paths overall and through the changed nets
# Environment: PLATFORM_DIR, DEF, SPEF, CORNER (SS, TT or FF), MODE, SDC, NETS (the changed nets, one a line),
# PINS (endpoints of the new logic), REPORT

source [file dirname [info script]]/../flow/settings.tcl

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
read_spef $::env(SPEF)

set out [open $::env(REPORT) w]
# The paths come one a group, so the worst is the least over all of them.
proc worst {args} {
    set least ""
    foreach path [find_timing_paths -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
    return [expr {$least eq "" ? "untimed" : [format %.1f $least]}]
}
puts $out [format "corner %s mode %s setup %s hold %s" $::env(CORNER) $::env(MODE) [worst -path_delay max] \
    [worst -path_delay min]]

# endpoints of the new logic
foreach pin [split $::env(PINS)] {
    if {$pin eq ""} continue
    puts $out [format "pin %s setup %s hold %s" $pin [worst -to [get_pins $pin] -path_delay max] \
        [worst -to [get_pins $pin] -path_delay min]]
}

# paths through the changed nets
set in [open $::env(NETS)]
set names [lmap line [split [read $in] \n] {expr {[string trim $line] eq "" ? [continue] : [string trim $line]}}]
close $in
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $out "net $name none"
        continue
    }
    puts $out [format "net %s setup %s hold %s" $name [worst -through $net -path_delay max] \
        [worst -through $net -path_delay min]]
}
close $out

report_checks -through [get_nets $names] -path_delay min -group_path_count 4 -fields {slew cap fanout} -digits 1
report_checks -through [get_nets $names] -path_delay max -group_path_count 4 -digits 1
