# Layout settings of bshe, by stage

# kit
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set threshold_flavours {L SL}
set macro_masters {fakeram7_2048x39 fakeram_256x128 fakeram7_64x28}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L
set dont_use_cells {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
set slow_corner SS
set fast_corner FF

# floorplan
set target_utilization 0.62
set die_aspect 1.2
set core_margin 2.16
set die_size {229.392 191.16}
set macro_halo 1.08
# Macro inputs need about five hold buffers each, so a band on the pin side is kept free of logic for them.
set hold_buffers_per_input 5
set hold_band_fill 0.5
set pin_band_least 2.16
set entry_channel 12.96
set east_strip_share 0.12
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch_tracks 3
set clock_pin_clearance 4.0
set tap_distance 25
set fill_logic_pattern u_axis_in.*

# layers
set signal_layers M2-M7
set clock_trunk_layers M6-M7
# A clock trunk's via stack to a cell pin may step aside this far, in microns, on the layers between.
set pin_access_reach 1.0
set reserved_layers {M6 M7}
set reserved_period 4
set reserved_phase 0

# power grid
set rail_width 0.018
set m5_strap_width 0.12
# Strap pitches in groups of four M6 or M7 tracks; the two nets stand half a pitch apart, so each period is even.
set vertical_strap_period 20
set horizontal_strap_period 42
set m8_strap_width 1.6
set v7_rows 20
set m6_links_per_strap 3
set m9_strap_width 1.6
set m9_strap_pitch 21.504
# macros that get a dense grid of their own, and its M5 strap pitch in microns
set dense_grid_macros {fakeram7_64x28}
set dense_strap_pitch 0.96

# scan
set max_chain_length 600

# placement
set place_density 0.70
set setup_margin 0

# spares, about half a percent of the cells
set spare_share 0.005
set spare_tie_cell TIELOx1_ASAP7_75t_L

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_root_clearance 1.5
set clock_leaf_sinks 40
# Port registers outside this band around the mean arrival at SS, in ps, move to the leaf within reach (um)
# whose registers arrive within the band, the nearest to the mean with wire counted at the given ps a micron.
# Each leaf takes a few of them at most, and the late ones that no leaf serves get a leaf buffer of their own.
set port_clock_band 12
set port_clock_reach 30
set port_clock_wire_ps 0.3
set port_clock_most_added 8
set port_clock_buffer BUFx12f_ASAP7_75t_L

# hold repair by endpoint class (specification, Hold plan)
# The library's hold cells with their delay at FF (the lesser of rise and fall) and at SS (the greater), in ps,
# at 10 ps input slew, first into 0.72 fF (a flop's pin) and then into 5.76 fF (an SRAM input's 5 fF), from
# the kit's LVT Liberty. The don't-use list keeps them from the repair engines, so only the class repair
# places them.
set hold_cells {
    HB1xp67_ASAP7_75t_L {12.5 23.3 28.8 61.1}
    HB2xp67_ASAP7_75t_L {18.2 38.0 36.7 72.4}
    HB3xp67_ASAP7_75t_L {24.5 54.8 44.0 90.9}
    HB4xp67_ASAP7_75t_L {31.6 73.5 52.1 112.7}
}
set hold_heavy_classes {sram}
set hold_setup_guard 10
set hold_passes 3
# Each margin is the sign-off bar of 10 ps plus the spread of sign-off less stage estimate, at the stage that
# repairs, rounded up to half a picosecond: the 0.5% point at the clock tree and global route, the least
# difference when routed. A class takes the larger of the 1.2 database's spread (run record 026) and that
# of the first 1.3 layout (run record 029), where both exist.
set hold_margins_placement {scan_si 13.5 scan_link 16.5 register 13 input_port 17 sram 19}
set hold_margins_global_route {scan_si 13 scan_link 16 register 13.5 input_port 20 sram 19}

# routing
# Fill of each threshold flavour, since a filler takes the implant of its neighbours.
set fill_cells [concat {*}[lmap flavour $threshold_flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
set extraction_rules $platform_dir/rcx_patterns.rules
# ohms a cut, the platform's set_layer_rc -via values
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# routed repair
set eco_setup_margin 10
set hold_margins_extracted {scan_si 10.5 scan_link 11 register 10.5 input_port 14 sram 11}
