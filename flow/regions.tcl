# Fill logic region in the entry channel

# On a free placement the fill logic went to the north middle. Its block summary (entry count, MLEN, the last
# B entry) is about fifty two-pin nets to the sequencer, the forward and reverse units, the header and the
# emitter, which outweigh the entry data and address nets to the buffers. A region keeps its registers between
# the input stream pins and the entry buffers' write pins, and the summary nets take the long way instead.
set channel_x0 [[[lindex $entry_buffers 0] getBBox] xMax]
set channel_x1 [[[lindex $entry_buffers 1] getBBox] xMin]
set halo [expr {round($macro_halo * $dbu)}]

# From the lowest stream pin up to the highest buffer input, address, data and enables alike.
set region_y0 [[$block getDieArea] yMax]
set region_y1 0
foreach term [$block getBTerms] {
    if {![string match s_axis_* [$term getName]]} continue
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set region_y0 [expr {min($region_y0, [$box yMin])}]
    set region_y1 [expr {max($region_y1, [$box yMax])}]
}
foreach buffer $entry_buffers {
    foreach iterm [$buffer getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set box [$iterm getBBox]
        set region_y0 [expr {min($region_y0, [$box yMin])}]
        set region_y1 [expr {max($region_y1, [$box yMax])}]
    }
}
set row [expr {round($row_height * $dbu)}]
set core_y0 [[$block getCoreArea] yMin]
set region_y0 [expr {$core_y0 + ($region_y0 - $core_y0) / $row * $row}]
set region_y1 [expr {$core_y0 + (($region_y1 - $core_y0 + $row - 1) / $row) * $row}]

set fill_region [odb::dbRegion_create $block fill_region]
odb::dbBox_create $fill_region [expr {$channel_x0 + $halo}] $region_y0 [expr {$channel_x1 - $halo}] $region_y1
set fill_group [odb::dbGroup_create $fill_region fill_group]
set members 0
foreach inst [$block getInsts] {
    if {[string match $fill_logic_pattern [$inst getName]]} {
        $fill_group addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "regions: no cell matches $fill_logic_pattern"
}
set region_report [open $report_dir/floorplan_regions.txt w]
puts $region_report [format "fill_region %.3f %.3f %.3f %.3f cells %d" [expr {($channel_x0 + $halo) / double($dbu)}] \
    [expr {$region_y0 / double($dbu)}] [expr {($channel_x1 - $halo) / double($dbu)}] [expr {$region_y1 / double($dbu)}] \
    $members]
close $region_report
