# Parasitics and netlist of a routed layout, for the routed repair, the hand-off and the project's own checks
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
# The kit has one set of rules, so one file serves the slow, typical and fast corners alike. The technology LEF
# gives the cut layers no resistance, so they take the platform's via values first. The router's own extraction
# leaves them out whatever the layers hold (run record 026), so this script runs in OpenROAD.
if {[info exists ::env(SPEF)]} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $via_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $extraction_rules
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
