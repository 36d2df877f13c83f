# bshe scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# core clock at the shift rate
# Every clock gate is held open by test_mode, so the AXI4-Lite registers shift on clk itself and cfg_clk is not created.
create_clock -name clk -period 10000 [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical at every corner, so their own delays take a wider derate.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# shift held on
# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port, 40% of the shift period outside
set shift_clock [at_mean_arrival clk]
set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay {*}$shift_clock -max 4000 $data_inputs
set_input_delay {*}$shift_clock -min 0 $data_inputs
set_output_delay {*}$shift_clock -max 4000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]
