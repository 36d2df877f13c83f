# Fill logic region in the entry channel

# On a free placement the fill logic went to the north middle. Its block summary (entry count, MLEN, the last
# B entry) is about fifty two-pin nets to the sequencer, the forward and reverse units, the header and the
# emitter, which outweigh the entry data and address nets to the buffers. A region keeps the unit between the
# entry buffers' hold-buffer bands, and the summary nets take the long way instead.
set site_step [expr {round($site_width * $dbu)}]
set core_x0 [[$block getCoreArea] xMin]
set region_x0 [expr {round([lindex [dict get $pin_bands [[lindex $entry_buffers 0] getName]] 2] * $dbu)}]
set region_x1 [expr {round([lindex [dict get $pin_bands [[lindex $entry_buffers 1] getName]] 0] * $dbu)}]
set region_x0 [expr {$core_x0 + (($region_x0 - $core_x0 + $site_step - 1) / $site_step) * $site_step}]
set region_x1 [expr {$core_x0 + (($region_x1 - $core_x0) / $site_step) * $site_step}]

# From the lowest to the highest of the stream pins and the buffer inputs (address, data and enables).
set region_y0 [[$block getDieArea] yMax]
set region_y1 0
foreach term [$block getBTerms] {
    if {![string match s_axis_* [$term getName]]} continue
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set region_y0 [expr {min($region_y0, [$box yMin])}]
    set region_y1 [expr {max($region_y1, [$box yMax])}]
}
set buffer_inputs {}
foreach buffer $entry_buffers {
    foreach iterm [$buffer getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        lappend buffer_inputs $iterm
        set box [$iterm getBBox]
        set region_y0 [expr {min($region_y0, [$box yMin])}]
        set region_y1 [expr {max($region_y1, [$box yMax])}]
    }
}
set row [expr {round($row_height * $dbu)}]
set core_y0 [[$block getCoreArea] yMin]
set region_y0 [expr {$core_y0 + ($region_y0 - $core_y0) / $row * $row}]
set region_y1 [expr {$core_y0 + (($region_y1 - $core_y0 + $row - 1) / $row) * $row}]

# members
# Synthesis leaves the unit's gates unnamed, so they are found as the logic cones that end at its registers
# and at the buffers' inputs, back to the first register, macro or port. The placer keeps other cells out
# of a region, so every gate of the entry path must be a member to stand beside the pins.
proc starts_cone {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set members {}
set pending {}
foreach inst [$block getInsts] {
    if {[string match $fill_logic_pattern [$inst getName]]} {
        dict set members [$inst getName] $inst
        lappend pending [[$inst findITerm D] getNet]
    }
}
if {[dict size $members] == 0} {
    error "regions: no cell matches $fill_logic_pattern"
}
set registers [dict size $members]
foreach iterm $buffer_inputs {
    lappend pending [$iterm getNet]
}
set visited {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [starts_cone $inst] || [dict exists $members [$inst getName]]} continue
        dict set members [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend pending [$input getNet]
            }
        }
    }
}

set fill_region [odb::dbRegion_create $block fill_region]
odb::dbBox_create $fill_region $region_x0 $region_y0 $region_x1 $region_y1
set fill_group [odb::dbGroup_create $fill_region fill_group]
foreach inst [dict values $members] {
    $fill_group addInst $inst
}
set region_report [open $report_dir/floorplan_regions.txt w]
puts $region_report [format "fill_region %.3f %.3f %.3f %.3f registers %d gates %d" [expr {$region_x0 / double($dbu)}] \
    [expr {$region_y0 / double($dbu)}] [expr {$region_x1 / double($dbu)}] [expr {$region_y1 / double($dbu)}] \
    $registers [expr {[dict size $members] - $registers}]]
close $region_report
