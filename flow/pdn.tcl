# Power grid: M1 and M2 rails, M5 straps, M8 and M9 straps as the supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]
set m6_tracks [track_coordinates M6]
set m7_tracks [track_coordinates M7]
set link_width [expr {[[[[ord::get_db] getTech] findLayer M6] getWidth] / double($dbu)}]
set free_phase [expr {($reserved_phase + 2) % $reserved_period}]

# First middle-of-group track at least a few microns inside the core.
proc first_free_track {tracks low} {
    global reserved_period free_phase
    set index 0
    while {[lindex $tracks $index] < $low || $index % $reserved_period != $free_phase} {
        incr index
    }
    return $index
}

# Nearest track of a layer to a coordinate, relative to the core's corner.
proc nearest_track {layer_name coordinate origin} {
    global dbu
    set best ""
    foreach track [track_coordinates $layer_name] {
        if {$best eq "" || abs($track - $coordinate) < abs($best - $coordinate)} {
            set best $track
        }
    }
    expr {($best - $origin) / double($dbu)}
}

set track_step [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]
set group [expr {$reserved_period * $track_step}]
set vertical_pitch [expr {$vertical_strap_period * $group}]
set horizontal_pitch [expr {$horizontal_strap_period * $group}]
set column [lindex $m7_tracks [first_free_track $m7_tracks [expr {[$core xMin] + 2 * $dbu}]]]
set row [lindex $m6_tracks [first_free_track $m6_tracks [expr {[$core yMin] + 2 * $dbu}]]]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# M6 and M7 carry only minimum-width links between M5 and M8, each on a free track, so that every fourth track
# of both layers stays clear (product rule (c)). A link on M7 runs above each M5 strap and links on M6 run under
# each M8 strap, so the vias stack where M5 and M8 cross. Each net's straps sit half a pitch from the other's,
# every one centred on a track of its own layer; the generator takes strap offsets to their centres.
foreach {net half} {VDD 0 VSS 1} {
    set link_x [expr {$column + round($half * $vertical_pitch / 2 * $dbu)}]
    add_pdn_stripe -grid core -layer M7 -nets $net -width $link_width -pitch $vertical_pitch \
        -offset [expr {($link_x - [$core xMin]) / double($dbu)}]
    add_pdn_stripe -grid core -layer M5 -nets $net -width $m5_strap_width -pitch $vertical_pitch \
        -offset [nearest_track M5 $link_x [$core xMin]]
    set link_y [expr {$row + round($half * $horizontal_pitch / 2 * $dbu)}]
    for {set link 0} {$link < $m6_links_per_strap} {incr link} {
        set center [expr {($link_y - [$core yMin]) / double($dbu) + ($link - ($m6_links_per_strap - 1) / 2.0) * $group}]
        add_pdn_stripe -grid core -layer M6 -nets $net -width $link_width -pitch $horizontal_pitch -offset $center
    }
    add_pdn_stripe -grid core -layer M8 -nets $net -width $m8_strap_width -pitch $horizontal_pitch \
        -offset [nearest_track M8 $link_y [$core yMin]]
    set m9_x [expr {[$core xMin] + round(($m9_strap_pitch / 4 + $half * $m9_strap_pitch / 2) * $dbu)}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_strap_width -pitch $m9_strap_pitch \
        -offset [nearest_track M9 $m9_x [$core xMin]]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches keep the V6 and V8 arrays at the spacing of the kit's rules, which the generator's default misses.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
# The M7 links end at the edge of the outermost M8 straps, so the V7 arrays keep one row back from a full
# strap to leave the links their end enclosure.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078 -max_rows $v7_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4, joined to the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

file delete -force $report_dir/floorplan_failed_vias.txt
pdngen -failed_via_report $report_dir/floorplan_failed_vias.txt

# Dense grid over the small macro
# The 64x28 takes its supply through thin M4 pin stripes, and the core straps cross it only three times a net,
# so the drop at its pins was over the limit. It gets M5 straps at a tight pitch across its pins and M6 links
# on free tracks across it, joined to the core grid by the V5 below and by V6 to the M7 links over it.
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set single_v4 [$tech findVia VIA45]
set single_v6 [$tech findVia VIA67]
set m5_half [expr {round($m5_strap_width * $dbu / 2)}]
set link_half [expr {round($link_width * $dbu / 2)}]
set m5_tracks [track_coordinates M5]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $dense_grid_macros} continue
    set box [$inst getBBox]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    set stripes {}
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        set net [[$inst findITerm [$term getName]] getNet]
        foreach pin [$term getMPins] {
            foreach shape [$pin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} continue
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                lappend stripes [list $net [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    # M5 straps across the pins, clear of the core straps
    set core_straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $m5} {
                    lappend core_straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
                }
            }
        }
    }
    # Each via lands wholly on its pin stripe, since the macro's M4 obstruction lies around the stripes.
    foreach via_box [$single_v4 getBoxes] {
        if {[[$via_box getTechLayer] getName] eq "M4"} {
            set via_half [expr {[$via_box getDX] / 2}]
        }
    }
    set pins_x0 [tcl::mathfunc::max {*}[lmap stripe $stripes {lindex $stripe 1}]]
    set pins_x1 [tcl::mathfunc::min {*}[lmap stripe $stripes {lindex $stripe 3}]]
    set pitch [expr {round($dense_strap_pitch * $dbu)}]
    set last -1000000
    set count 0
    foreach x $m5_tracks {
        if {$x - $via_half < $pins_x0 || $x + $via_half > $pins_x1 || $x - $last < $pitch} continue
        set clear 1
        foreach core_x $core_straps {
            if {abs($x - $core_x) < $pitch} {
                set clear 0
            }
        }
        if {!$clear} continue
        set net [$block findNet [lindex {VDD VSS} [expr {$count % 2}]]]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $m5 [expr {$x - $m5_half}] [$box yMin] [expr {$x + $m5_half}] [$box yMax] STRIPE
        foreach stripe $stripes {
            lassign $stripe stripe_net x0 y0 x1 y1
            if {$stripe_net eq $net && $x > $x0 && $x < $x1} {
                odb::dbSBox_create $swire $single_v4 $x [expr {($y0 + $y1) / 2}] STRIPE
            }
        }
        set last $x
        incr count
    }
    # M6 links across it on the free tracks that the core links leave, with V6 to the M7 links over it
    set taken {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $m6 && [$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]} {
                    lappend taken [expr {([$wire yMin] + [$wire yMax]) / 2}]
                }
            }
        }
    }
    set links 0
    set index 0
    foreach y $m6_tracks {
        if {$index % $reserved_period == $free_phase && $y - $link_half > [$box yMin] && $y + $link_half < [$box yMax]
            && [lsearch -exact $taken $y] < 0} {
            set net [$block findNet [lindex {VDD VSS} [expr {$links % 2}]]]
            set swire [odb::dbSWire_create $net ROUTED]
            odb::dbSBox_create $swire $m6 [$box xMin] [expr {$y - $link_half}] [$box xMax] [expr {$y + $link_half}] STRIPE
            foreach other [$net getSWires] {
                foreach wire [$other getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
                    set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$wire yMin] && $y < [$wire yMax]} {
                        odb::dbSBox_create $swire $single_v6 $x $y STRIPE
                    }
                }
            }
            incr links
        }
        incr index
    }
    puts "grid: [$inst getName] gets $count M5 straps and $links M6 links of its own"
}

# V5 where the M5 straps cross the M6 links
# The kit's via rule makes no V5 from a wide M5 strap to a minimum-width M6 wire, so the generator is not asked and
# reports the grid as cut apart. Each crossing takes the kit's single-cut via at the strap's centre, on an M5 track.
set single_v5 [[[ord::get_db] getTech] findVia VIA56]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set links {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            switch [[$box getTechLayer] getName] {
                M5 { lappend straps $box }
                M6 { lappend links $box }
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach strap $straps {
        set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
        foreach link $links {
            set y [expr {([$link yMin] + [$link yMax]) / 2}]
            if {$x > [$link xMin] && $x < [$link xMax] && $y > [$strap yMin] && $y < [$strap yMax]} {
                odb::dbSBox_create $swire $single_v5 $x $y STRIPE
            }
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS
