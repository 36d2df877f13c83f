# Linville-BSHE, the specification's limits for the level bshe

kind = "block"
kit = "asap7"

# ceiling on synthesized cells, twice the planned size, because synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 1.8
macro_mw.fakeram7_2048x39 = 2.0
macro_mw.fakeram7_64x28 = 0.4

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, clk divided by two
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

# scan shift on the core clock pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# output stream
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# AXI4-Lite, against cfg_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 1.050]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clock, core reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift, 40% of the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# one meta-block per 36,000 core cycles, from the sustained workload
[[goal]]
figure = "bench_metablock_cycles"
max = 36000

# outline frozen with the RTL: die 229.392 x 191.16 um, 1.2 : 1 at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 43851
