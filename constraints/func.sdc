# bshe functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 952 [get_ports clk]

# AXI4-Lite clock, clk divided by two at the clock gate in u_cfg_clock
# The gate passes every other clk pulse, so the generated clock rises on clk edges 1 and 5 and falls on edge 2.
set cfg_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_cfg_clock*]
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $cfg_gate -filter "direction == output"]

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

# test inputs held off
# Scan shift is timed in its own mode, so its enable and the clock gates' test enable are tied low here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# reset and clock phase
set core_clock [at_mean_arrival clk]
set control_inputs [get_ports {rst_n cfg_phase scan_in[*]}]
set_input_delay {*}$core_clock -max 380 $control_inputs
set_input_delay {*}$core_clock -min 0 $control_inputs
set_output_delay {*}$core_clock -max 475 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# input stream
set_input_delay {*}$core_clock -max 380 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core_clock -max 475 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# output stream
set_input_delay {*}$core_clock -max 380 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 475 [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -min 0 [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]

# AXI4-Lite
set bus_clock [at_mean_arrival cfg_clk]
set bus_inputs [get_ports -filter "direction == input" s_axil_*]
set bus_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$bus_clock -max 950 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 1050 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs
