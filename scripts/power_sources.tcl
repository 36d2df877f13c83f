# Supply feed points for the sign-off's drop analysis, printed as the lines of its [power] table
# Environment: PLATFORM_DIR, DEF. Each M9 strap is fed where an M8 strap of its own net crosses it.

source [file dirname [info script]]/../flow/settings.tcl
read_lef $tech_lef
foreach flavour $threshold_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {M8 {} M9 {}}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {[dict exists $straps $layer]} {
                dict lappend straps $layer $box
            }
        }
    }
    set points {}
    foreach upper [dict get $straps M9] {
        set x [expr {([$upper xMin] + [$upper xMax]) / 2}]
        foreach lower [dict get $straps M8] {
            set y [expr {([$lower yMin] + [$lower yMax]) / 2}]
            if {$x > [$lower xMin] && $x < [$lower xMax] && $y > [$upper yMin] && $y < [$upper yMax]} {
                lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    if {![llength $points]} {
        error "power sources: $net_name has no M8 strap under an M9 strap"
    }
    puts "sources.$net_name = \[[join $points {, }]\]"
}
