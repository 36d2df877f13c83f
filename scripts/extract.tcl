# Parasitics and netlist of the final layout, for the hand-off and the project's own checks
# Environment: PLATFORM_DIR, DEF, and SPEF or NETLIST (outputs)

source [file dirname [info script]]/../flow/settings.tcl
read_lef $tech_lef
foreach flavour $threshold_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# extraction
# The kit has one set of rules, so one file serves the slow, typical and fast corners alike.
if {[info exists ::env(SPEF)]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(SPEF)
}

# netlist without the cells that carry no logic
if {[info exists ::env(NETLIST)]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(NETLIST)
}
