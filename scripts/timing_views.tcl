# Timing views of the final layout at one corner and mode: a Liberty model of the block, or the constraints as applied
# Environment: PLATFORM_DIR, LAYOUT_HOOKS, DEF, SPEF, CORNER (SS, TT or FF), MODE (func or shift), SDC, and LIBERTY or
# SDC_OUT (outputs)
# Run one corner and mode a session: with several loaded, every view would take the slow corner's clock-to-output.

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

# delays as the sign-off's timer takes them
source $::env(LAYOUT_HOOKS)
time_inputs_one_by_one

if {[info exists ::env(SDC_OUT)]} {
    write_sdc -map_hpins $::env(SDC_OUT)
}

# The timer passes no rising edge through a clock gate whose test enable is held at 1, so in shift mode it
# would leave every gated register out of the model. The enable changes no delay on the tree, so it is released.
if {[info exists ::env(LIBERTY)]} {
    if {$::env(MODE) eq "shift"} {
        unset_case_analysis [get_ports test_mode]
    }
    write_timing_model -library_name bshe_$::env(MODE)_$::env(CORNER) -cell_name bshe $::env(LIBERTY)
}
