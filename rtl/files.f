// package
rtl/bshe_pkg.sv

// wrappers of cells and macros
rtl/bshe_clock_gate.sv
rtl/bshe_cfg_clock.sv
rtl/bshe_sram_2048x39.sv
rtl/bshe_sram_256x128.sv
rtl/bshe_sram_64x28.sv

// units
rtl/bshe_cfg.sv
rtl/bshe_axis_in.sv
rtl/bshe_sequencer.sv
rtl/bshe_forward.sv
rtl/bshe_reverse.sv
rtl/bshe_lane_normalize.sv
rtl/bshe_lane_cost.sv
rtl/bshe_lane_code_set.sv
rtl/bshe_lane_tree.sv
rtl/bshe_lane.sv
rtl/bshe_aux_tree.sv
rtl/bshe_header.sv
rtl/bshe_emit.sv
rtl/bshe_packer.sv

// top
rtl/bshe.sv

// models of kit cells and macros, for simulation; synthesis takes the library cells of the same names
rtl/models/ICGx1_ASAP7_75t_L.sv
rtl/models/fakeram7_2048x39.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeram7_64x28.sv
