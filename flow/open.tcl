# Session start shared by every layout stage

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)
# The router's own commands, where a stage needs one, come from the tool's hook file.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# libraries, slow corner for setup and fast corner for hold
define_corners slow fast
foreach {corner kit_corner} [list slow $slow_corner fast $fast_corner] {
    foreach flavour $threshold_flavours {
        set vt [dict get {L LVT SL SLVT R RVT} $flavour]
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*.lib.gz]] 0]
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# design
if {[info exists ::env(START_DB)]} {
    read_db $::env(START_DB)
    set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
} else {
    read_lef $tech_lef
    foreach flavour $threshold_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# constraints
read_sdc $::env(SDC)
# Shift paths are repaired with the functional ones, so the flow leaves the test inputs free.
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform_dir/setRC.tcl
estimate_from_extraction_rules $extraction_rules
set_dont_use $dont_use_cells
source [file dirname [info script]]/padding.tcl
