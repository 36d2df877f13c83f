# Port paths of the final layout at one corner and mode, the reference for the block's Liberty model
# Environment: PLATFORM_DIR, DEF, SPEF, CORNER, MODE, SDC, PORTS, REPORT (output)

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
# as for the model: gated registers are timed in shift mode only with the test enable released
if {$::env(MODE) eq "shift"} {
    unset_case_analysis [get_ports test_mode]
}
read_spef $::env(SPEF)

# worst paths from each input and to each output, early and late
set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER) mode $::env(MODE)"
foreach name $::env(PORTS) {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        error "model paths: no port $name"
    }
    set direction [get_property $port direction]
    if {$direction eq "output"} {
        set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
        puts $out [format "load %s %.4f fF" $name $load]
    }
    foreach side {max min} {
        if {$direction eq "input"} {
            with_output_to_variable text [list report_checks -from $port -path_delay $side -group_path_count 3 -format full -digits 3]
        } else {
            with_output_to_variable text [list report_checks -to $port -path_delay $side -group_path_count 3 -format full -digits 3]
        }
        puts $out "port $name $direction $side"
        puts $out $text
    }
}
close $out
