# Picture of the ECO's area, with the changed nets highlighted
# Environment: PLATFORM_DIR, DEF, NETS (the changed nets, one a line), IMAGE

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram_256x128 fakeram7_64x28} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

# The area is the box of the new nets' pins, with a margin of 4 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set in [open $::env(NETS)]
set names [lmap line [split [read $in] \n] {expr {[string trim $line] eq "" ? [continue] : [string trim $line]}}]
close $in
set area {}
foreach name $names {
    set net [$block findNet $name]
    if {![string match eco_* $name]} continue
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$area eq ""} {
                set area [list $x $y $x $y]
            }
            lassign $area x0 y0 x1 y1
            set area [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
    }
}
# Only the changed nets keep their wires in this session, so the picture shows them alone over the cells.
foreach net [$block getNets] {
    if {[lsearch -exact $names [$net getName]] < 0 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

lassign $area x0 y0 x1 y1
set margin [expr {4 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    expr {$value / double($dbu)}
}]
save_image -area $area -resolution 0.06 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
