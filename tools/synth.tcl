# Synthesis of bshe at the slow corner

set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir

# libraries
# LVT comes first, so it sets the units and gives the flops and clock cells; SLVT is there for late paths.
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# cells kept out
# DFFHQx4 has no scan twin, and scan flops and clock gates only come from the scan swap and the RTL.
# Fractional drives follow the kit's own flow, which bars them for pin access.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# sources
set rtl_files {}
set include_dirs {}
set list_file $env(RTL_FILES)
foreach line [split [read [open $list_file]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} continue
    # Simulation models of kit cells and macros stay out, so that their instances map to the library cells.
    if {[string match */models/* $line]} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        lappend include_dirs {*}[split [string trimright $dir +] +]
    } elseif {[regexp {^-I(.*)$} $line -> dir]} {
        lappend include_dirs $dir
    } else {
        lappend rtl_files $line
    }
}
set read_options [list -top $env(TOP) -parameter LANES=$env(LANES)]
foreach dir $include_dirs {
    lappend read_options -include $dir
}
read_rtl {*}$read_options {*}$rtl_files

# registers as written
# Sign-off pairs the netlist's registers with the RTL's by name, so none is dropped or joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(THREADS)

# constraints
read_sdc -read_dir /opt/signoff -read_dir [file dirname $env(SDC)] $env(SDC)

# build
# -stages writes the design between the inner steps and hints.lec into stages/, which guide the
# equivalence job's search for the relation between the registers; they change no netlist. Without
# them the same job passed in 75 s or gave no answer in over an hour on one netlist (run record 021);
# with them it took about 40 s each time.
synthesize -stages $out_dir/stages
report_results
report_design_area
report_cell_usage -flat
write_netlist $out_dir/bshe.v
write_register_record $out_dir/registers.tsv
