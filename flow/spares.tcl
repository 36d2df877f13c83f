# Spare cells for metal-only changes, spread over every unit after global placement

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# kinds
# Each kind is the netlist's most used cell of its family. The kit has no multiplexer cell, and the netlist
# builds its multiplexers from AO cells, so the AO family stands in for them.
set families {
    inverter {^INVx}
    buffer {^BUFx}
    nand2 {^NAND2x}
    nor2 {^NOR2x}
    and2 {^AND2x}
    or2 {^OR2x}
    gate3 {^(AND3|OR3|NAND3|NOR3)x}
    aoi {^AOI\d+x}
    oai {^OAI\d+x}
    mux {^AO\d+x}
    oa {^OA\d+x}
    flop {^SDFH}
}
set used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match clkbuf_* [$inst getName]]} {
        dict incr used [$master getName]
    }
}
set kinds {}
foreach {kind pattern} $families {
    set best ""
    dict for {name count} $used {
        if {[regexp $pattern $name] && ($best eq "" || $count > [dict get $used $best])} {
            set best $name
        }
    }
    if {$best eq ""} {
        error "spares: the netlist has no cell of kind $kind ($pattern)"
    }
    dict set kinds $kind [[ord::get_db] findMaster $best]
}
set tie_master [[ord::get_db] findMaster $spare_tie_cell]

# sets per unit
# A set holds one cell of each kind and a tie cell. The sets are shared out by the units' named cells.
set cell_count [tcl::mathop::+ {*}[dict values $used]]
set set_count [expr {max(1, round($spare_share * $cell_count / [dict size $kinds]))}]
set unit_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_[a-z]+(?:_[a-z]+)*|g_lane\\?\[\d+\\?\])\.} [$inst getName] -> unit]} continue
    if {[[$inst getMaster] isBlock] || [regexp {^u_(buffer_\d+|cfg_clock)$} $unit]} continue
    dict lappend unit_cells [string map {\\ "" [ "" ] ""} $unit] $inst
}
set named [tcl::mathop::+ {*}[lmap cells [dict values $unit_cells] {llength $cells}]]

# Each set stands on one of the unit's own cells, taken at even steps in the order of rows, and the legalizer
# finds it free sites nearby.
set clock_net [[$block findBTerm clk] getNet]
set report [open $report_dir/spares.txt w]
set spares 0
foreach unit [lsort [dict keys $unit_cells]] {
    set cells [lsort -command {apply {{a b} {
        lassign [$a getLocation] xa ya
        lassign [$b getLocation] xb yb
        expr {$ya != $yb ? $ya - $yb : $xa - $xb}
    }}} [dict get $unit_cells $unit]]
    set sets [expr {max(1, round($set_count * [llength $cells] / double($named)))}]
    for {set index 0} {$index < $sets} {incr index} {
        lassign [[lindex $cells [expr {int(($index + 0.5) * [llength $cells] / $sets)}]] getLocation] x y
        set prefix spare_${unit}_$index
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        foreach term [$tie_master getMTerms] {
            if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"} {
                [$tie findITerm [$term getName]] connect $tie_net
            }
        }
        set members [list $tie]
        dict for {kind master} $kinds {
            set spare [odb::dbInst_create $block $master ${prefix}_$kind]
            foreach term [$master getMTerms] {
                if {[$term getSigType] eq "CLOCK" || [$term getName] eq "CLK"} {
                    [$spare findITerm [$term getName]] connect $clock_net
                } elseif {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
                    [$spare findITerm [$term getName]] connect $tie_net
                }
            }
            lappend members $spare
        }
        # The tree builder must reach the spare flop, so it alone stays free of dont_touch.
        foreach inst $members {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {[[$inst getMaster] getName] ne [[dict get $kinds flop] getName]} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1
        incr spares [llength $members]
    }
    puts $report [format "unit %s sets %d" $unit $sets]
}
dict for {kind master} $kinds {
    puts $report [format "kind %s %s" $kind [$master getName]]
}
puts $report [format "spares %d of %d cells" $spares $cell_count]
close $report
puts "spares: $spares cells"

detailed_placement
check_placement -verbose -report_file_name $report_dir/spares_check.txt

# supply pins of the cells added in this stage
global_connect
write_db $flow_dir/spares.odb
write_def $flow_dir/spares.def
