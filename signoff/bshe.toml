# Sign-off of bshe, flat, as the layout flow builds it

include = "signoff/bshe.limits.toml"
design = "design.json"
patience = 2

[vars]
flow = "build/flow"
handoff = "build/handoff"
reference = "build/reference_1.2/src/build/eco/final.def"

[files]
synth = "$flow/synth/bshe.v"
def = "$flow/final.def"
gds = "$handoff/bshe.gds"

# The project's own bar: synthesis is held to 1.5 times the planned 80,000 cells (120,000), tighter than the
# specification's ceiling of 160,000.
[limits]
size_ratio = 0.75

# A chip built with release 1.2 takes release 1.3 unchanged, so the pin shapes, their order along each edge and
# the outline stay those of the 1.2 database (make reference builds it from its own commit).
[frozen]
start = "$reference"
keep = ["pins", "pin_order", "outline"]

# The project's own hold bar: flat timing of a chip with these slices has read hold 4 to 6 ps worse than the
# block alone, so every endpoint keeps 10 ps in both modes and at every corner.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Release 1.3 bars, below release 1.2 (98,052 placed cells and 13,760.3 um2 of cells, fill, taps and macros left
# out), and no more power than 1.2 drew on the workload at TT (68.584 mW).
[[goal]]
figure = "placed_cells"
max = 88000

[[goal]]
figure = "cell_area_um2"
max = 13100

[[goal]]
figure = "power_mw"
max = 68.584

# leakage at TT on the workload, recorded without a bound (1.2: 1.327 mW)
[[goal]]
figure = "leakage_power_mw"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's 2048x39 and 256x128 models OR each write into the word, and the 64x28 has only a stub.
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[39]", "s_axis_tdata[40]", "s_axis_tdata[41]", "s_axis_tdata[42]", "s_axis_tdata[43]", "s_axis_tdata[44]", "s_axis_tdata[45]", "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[48]", "s_axis_tdata[49]", "s_axis_tdata[50]", "s_axis_tdata[51]", "s_axis_tdata[52]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]", "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "an input entry is 39 bits wide, and the interface ignores bits 63:39 of the stream's data"

# Each M9 strap is fed where an M8 strap of its own net crosses it, so the drop is the block's own, counted from
# its supply pins. The points come from scripts/power_sources.tcl on the floorplan (make power-sources), and are
# written again whenever the outline or the grid changes.
[power]
sources.VDD = [
    ["M9", 222.596, 187.060], ["M9", 222.596, 176.308], ["M9", 222.596, 165.556], ["M9", 222.596, 154.804], ["M9", 222.596, 144.052], ["M9", 222.596, 133.300], ["M9", 222.596, 122.548], ["M9", 222.596, 111.796], ["M9", 222.596, 101.044], ["M9", 222.596, 90.292], ["M9", 222.596, 79.540], ["M9", 222.596, 68.788], ["M9", 222.596, 58.036], ["M9", 222.596, 47.284], ["M9", 222.596, 36.532], ["M9", 222.596, 25.780], ["M9", 222.596, 15.028], ["M9", 222.596, 4.276],
    ["M9", 201.092, 187.060], ["M9", 201.092, 176.308], ["M9", 201.092, 165.556], ["M9", 201.092, 154.804], ["M9", 201.092, 144.052], ["M9", 201.092, 133.300], ["M9", 201.092, 122.548], ["M9", 201.092, 111.796], ["M9", 201.092, 101.044], ["M9", 201.092, 90.292], ["M9", 201.092, 79.540], ["M9", 201.092, 68.788], ["M9", 201.092, 58.036], ["M9", 201.092, 47.284], ["M9", 201.092, 36.532], ["M9", 201.092, 25.780], ["M9", 201.092, 15.028], ["M9", 201.092, 4.276],
    ["M9", 179.588, 187.060], ["M9", 179.588, 176.308], ["M9", 179.588, 165.556], ["M9", 179.588, 154.804], ["M9", 179.588, 144.052], ["M9", 179.588, 133.300], ["M9", 179.588, 122.548], ["M9", 179.588, 111.796], ["M9", 179.588, 101.044], ["M9", 179.588, 90.292], ["M9", 179.588, 79.540], ["M9", 179.588, 68.788], ["M9", 179.588, 58.036], ["M9", 179.588, 47.284], ["M9", 179.588, 36.532], ["M9", 179.588, 25.780], ["M9", 179.588, 15.028], ["M9", 179.588, 4.276],
    ["M9", 158.084, 187.060], ["M9", 158.084, 176.308], ["M9", 158.084, 165.556], ["M9", 158.084, 154.804], ["M9", 158.084, 144.052], ["M9", 158.084, 133.300], ["M9", 158.084, 122.548], ["M9", 158.084, 111.796], ["M9", 158.084, 101.044], ["M9", 158.084, 90.292], ["M9", 158.084, 79.540], ["M9", 158.084, 68.788], ["M9", 158.084, 58.036], ["M9", 158.084, 47.284], ["M9", 158.084, 36.532], ["M9", 158.084, 25.780], ["M9", 158.084, 15.028], ["M9", 158.084, 4.276],
    ["M9", 136.580, 187.060], ["M9", 136.580, 176.308], ["M9", 136.580, 165.556], ["M9", 136.580, 154.804], ["M9", 136.580, 144.052], ["M9", 136.580, 133.300], ["M9", 136.580, 122.548], ["M9", 136.580, 111.796], ["M9", 136.580, 101.044], ["M9", 136.580, 90.292], ["M9", 136.580, 79.540], ["M9", 136.580, 68.788], ["M9", 136.580, 58.036], ["M9", 136.580, 47.284], ["M9", 136.580, 36.532], ["M9", 136.580, 25.780], ["M9", 136.580, 15.028], ["M9", 136.580, 4.276],
    ["M9", 115.076, 187.060], ["M9", 115.076, 176.308], ["M9", 115.076, 165.556], ["M9", 115.076, 154.804], ["M9", 115.076, 144.052], ["M9", 115.076, 133.300], ["M9", 115.076, 122.548], ["M9", 115.076, 111.796], ["M9", 115.076, 101.044], ["M9", 115.076, 90.292], ["M9", 115.076, 79.540], ["M9", 115.076, 68.788], ["M9", 115.076, 58.036], ["M9", 115.076, 47.284], ["M9", 115.076, 36.532], ["M9", 115.076, 25.780], ["M9", 115.076, 15.028], ["M9", 115.076, 4.276],
    ["M9", 93.572, 187.060], ["M9", 93.572, 176.308], ["M9", 93.572, 165.556], ["M9", 93.572, 154.804], ["M9", 93.572, 144.052], ["M9", 93.572, 133.300], ["M9", 93.572, 122.548], ["M9", 93.572, 111.796], ["M9", 93.572, 101.044], ["M9", 93.572, 90.292], ["M9", 93.572, 79.540], ["M9", 93.572, 68.788], ["M9", 93.572, 58.036], ["M9", 93.572, 47.284], ["M9", 93.572, 36.532], ["M9", 93.572, 25.780], ["M9", 93.572, 15.028], ["M9", 93.572, 4.276],
    ["M9", 72.068, 187.060], ["M9", 72.068, 176.308], ["M9", 72.068, 165.556], ["M9", 72.068, 154.804], ["M9", 72.068, 144.052], ["M9", 72.068, 133.300], ["M9", 72.068, 122.548], ["M9", 72.068, 111.796], ["M9", 72.068, 101.044], ["M9", 72.068, 90.292], ["M9", 72.068, 79.540], ["M9", 72.068, 68.788], ["M9", 72.068, 58.036], ["M9", 72.068, 47.284], ["M9", 72.068, 36.532], ["M9", 72.068, 25.780], ["M9", 72.068, 15.028], ["M9", 72.068, 4.276],
    ["M9", 50.564, 187.060], ["M9", 50.564, 176.308], ["M9", 50.564, 165.556], ["M9", 50.564, 154.804], ["M9", 50.564, 144.052], ["M9", 50.564, 133.300], ["M9", 50.564, 122.548], ["M9", 50.564, 111.796], ["M9", 50.564, 101.044], ["M9", 50.564, 90.292], ["M9", 50.564, 79.540], ["M9", 50.564, 68.788], ["M9", 50.564, 58.036], ["M9", 50.564, 47.284], ["M9", 50.564, 36.532], ["M9", 50.564, 25.780], ["M9", 50.564, 15.028], ["M9", 50.564, 4.276],
    ["M9", 29.060, 187.060], ["M9", 29.060, 176.308], ["M9", 29.060, 165.556], ["M9", 29.060, 154.804], ["M9", 29.060, 144.052], ["M9", 29.060, 133.300], ["M9", 29.060, 122.548], ["M9", 29.060, 111.796], ["M9", 29.060, 101.044], ["M9", 29.060, 90.292], ["M9", 29.060, 79.540], ["M9", 29.060, 68.788], ["M9", 29.060, 58.036], ["M9", 29.060, 47.284], ["M9", 29.060, 36.532], ["M9", 29.060, 25.780], ["M9", 29.060, 15.028], ["M9", 29.060, 4.276],
    ["M9", 7.556, 187.060], ["M9", 7.556, 176.308], ["M9", 7.556, 165.556], ["M9", 7.556, 154.804], ["M9", 7.556, 144.052], ["M9", 7.556, 133.300], ["M9", 7.556, 122.548], ["M9", 7.556, 111.796], ["M9", 7.556, 101.044], ["M9", 7.556, 90.292], ["M9", 7.556, 79.540], ["M9", 7.556, 68.788], ["M9", 7.556, 58.036], ["M9", 7.556, 47.284], ["M9", 7.556, 36.532], ["M9", 7.556, 25.780], ["M9", 7.556, 15.028], ["M9", 7.556, 4.276],
]
sources.VSS = [
    ["M9", 211.812, 181.668], ["M9", 211.812, 170.916], ["M9", 211.812, 160.164], ["M9", 211.812, 149.412], ["M9", 211.812, 138.660], ["M9", 211.812, 127.908], ["M9", 211.812, 117.156], ["M9", 211.812, 106.404], ["M9", 211.812, 95.652], ["M9", 211.812, 84.900], ["M9", 211.812, 74.148], ["M9", 211.812, 63.396], ["M9", 211.812, 52.644], ["M9", 211.812, 41.892], ["M9", 211.812, 31.140], ["M9", 211.812, 20.388], ["M9", 211.812, 9.636],
    ["M9", 190.308, 181.668], ["M9", 190.308, 170.916], ["M9", 190.308, 160.164], ["M9", 190.308, 149.412], ["M9", 190.308, 138.660], ["M9", 190.308, 127.908], ["M9", 190.308, 117.156], ["M9", 190.308, 106.404], ["M9", 190.308, 95.652], ["M9", 190.308, 84.900], ["M9", 190.308, 74.148], ["M9", 190.308, 63.396], ["M9", 190.308, 52.644], ["M9", 190.308, 41.892], ["M9", 190.308, 31.140], ["M9", 190.308, 20.388], ["M9", 190.308, 9.636],
    ["M9", 168.804, 181.668], ["M9", 168.804, 170.916], ["M9", 168.804, 160.164], ["M9", 168.804, 149.412], ["M9", 168.804, 138.660], ["M9", 168.804, 127.908], ["M9", 168.804, 117.156], ["M9", 168.804, 106.404], ["M9", 168.804, 95.652], ["M9", 168.804, 84.900], ["M9", 168.804, 74.148], ["M9", 168.804, 63.396], ["M9", 168.804, 52.644], ["M9", 168.804, 41.892], ["M9", 168.804, 31.140], ["M9", 168.804, 20.388], ["M9", 168.804, 9.636],
    ["M9", 147.300, 181.668], ["M9", 147.300, 170.916], ["M9", 147.300, 160.164], ["M9", 147.300, 149.412], ["M9", 147.300, 138.660], ["M9", 147.300, 127.908], ["M9", 147.300, 117.156], ["M9", 147.300, 106.404], ["M9", 147.300, 95.652], ["M9", 147.300, 84.900], ["M9", 147.300, 74.148], ["M9", 147.300, 63.396], ["M9", 147.300, 52.644], ["M9", 147.300, 41.892], ["M9", 147.300, 31.140], ["M9", 147.300, 20.388], ["M9", 147.300, 9.636],
    ["M9", 125.796, 181.668], ["M9", 125.796, 170.916], ["M9", 125.796, 160.164], ["M9", 125.796, 149.412], ["M9", 125.796, 138.660], ["M9", 125.796, 127.908], ["M9", 125.796, 117.156], ["M9", 125.796, 106.404], ["M9", 125.796, 95.652], ["M9", 125.796, 84.900], ["M9", 125.796, 74.148], ["M9", 125.796, 63.396], ["M9", 125.796, 52.644], ["M9", 125.796, 41.892], ["M9", 125.796, 31.140], ["M9", 125.796, 20.388], ["M9", 125.796, 9.636],
    ["M9", 104.292, 181.668], ["M9", 104.292, 170.916], ["M9", 104.292, 160.164], ["M9", 104.292, 149.412], ["M9", 104.292, 138.660], ["M9", 104.292, 127.908], ["M9", 104.292, 117.156], ["M9", 104.292, 106.404], ["M9", 104.292, 95.652], ["M9", 104.292, 84.900], ["M9", 104.292, 74.148], ["M9", 104.292, 63.396], ["M9", 104.292, 52.644], ["M9", 104.292, 41.892], ["M9", 104.292, 31.140], ["M9", 104.292, 20.388], ["M9", 104.292, 9.636],
    ["M9", 82.788, 181.668], ["M9", 82.788, 170.916], ["M9", 82.788, 160.164], ["M9", 82.788, 149.412], ["M9", 82.788, 138.660], ["M9", 82.788, 127.908], ["M9", 82.788, 117.156], ["M9", 82.788, 106.404], ["M9", 82.788, 95.652], ["M9", 82.788, 84.900], ["M9", 82.788, 74.148], ["M9", 82.788, 63.396], ["M9", 82.788, 52.644], ["M9", 82.788, 41.892], ["M9", 82.788, 31.140], ["M9", 82.788, 20.388], ["M9", 82.788, 9.636],
    ["M9", 61.284, 181.668], ["M9", 61.284, 170.916], ["M9", 61.284, 160.164], ["M9", 61.284, 149.412], ["M9", 61.284, 138.660], ["M9", 61.284, 127.908], ["M9", 61.284, 117.156], ["M9", 61.284, 106.404], ["M9", 61.284, 95.652], ["M9", 61.284, 84.900], ["M9", 61.284, 74.148], ["M9", 61.284, 63.396], ["M9", 61.284, 52.644], ["M9", 61.284, 41.892], ["M9", 61.284, 31.140], ["M9", 61.284, 20.388], ["M9", 61.284, 9.636],
    ["M9", 39.780, 181.668], ["M9", 39.780, 170.916], ["M9", 39.780, 160.164], ["M9", 39.780, 149.412], ["M9", 39.780, 138.660], ["M9", 39.780, 127.908], ["M9", 39.780, 117.156], ["M9", 39.780, 106.404], ["M9", 39.780, 95.652], ["M9", 39.780, 84.900], ["M9", 39.780, 74.148], ["M9", 39.780, 63.396], ["M9", 39.780, 52.644], ["M9", 39.780, 41.892], ["M9", 39.780, 31.140], ["M9", 39.780, 20.388], ["M9", 39.780, 9.636],
    ["M9", 18.276, 181.668], ["M9", 18.276, 170.916], ["M9", 18.276, 160.164], ["M9", 18.276, 149.412], ["M9", 18.276, 138.660], ["M9", 18.276, 127.908], ["M9", 18.276, 117.156], ["M9", 18.276, 106.404], ["M9", 18.276, 95.652], ["M9", 18.276, 84.900], ["M9", 18.276, 74.148], ["M9", 18.276, 63.396], ["M9", 18.276, 52.644], ["M9", 18.276, 41.892], ["M9", 18.276, 31.140], ["M9", 18.276, 20.388], ["M9", 18.276, 9.636],
]
