# Clock tree, then timing and hold repair with the tree's latencies

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/figures.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tree
# The platform's clock wire estimate is far above the trunk and leaf layers, so the tree is sized on M5's values.
# Non-leaf nets keep to M6 and M7 by the clock layer range that the floorplan stores.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_leaf_sinks
# The clock wire setting above also drops the estimates from the extraction rules, which the repairs need.
estimate_from_extraction_rules $extraction_rules
report_cts -out_file $report_dir/cts_tree.txt

# root buffer at the clock pin
set clock_port [$block findBTerm clk]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set root [[lindex [[$clock_port getNet] getITerms] 0] getInst]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$root getMaster] getWidth]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + round($clock_root_clearance * $dbu)}]
$root setLocation $root_x $root_y
detailed_placement

# SRAM clock pins
# The tree builder gives each SRAM a leaf buffer of its own beside the register leaves of one branch. Each SRAM's
# clock pin then moves up onto that branch net and its leaf buffer goes, so that the SRAM is clocked one buffer
# earlier than the registers of its branch. That offset buys the hold time of the SRAM's inputs, whose typical
# view asks 50 ps at every corner, and costs the same on the setup of its inputs at SS (hold plan). Where the
# builder hangs the leaf buffer at the head of a gated tree instead, beside branch buffers only, the pin goes
# onto the branch net below that head whose driver is nearest to the SRAM, for the same offset. Any other tree
# shape stops the stage.
proc register_leaves_beside {branch driver} {
    set count 0
    foreach iterm [$branch getITerms] {
        set sibling [$iterm getInst]
        if {[$iterm isOutputSignal] || $sibling eq $driver} continue
        foreach output [$sibling getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[[$load getInst] findITerm SI] ne "NULL"} {
                    incr count
                    break
                }
            }
        }
    }
    return $count
}

set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set sram_report [open $report_dir/cts_sram_clocks.txt w]
foreach inst $srams {
    set clock_pin [$inst findITerm clk]
    set leaf [$clock_pin getNet]
    set driver [[$leaf getFirstOutput] getInst]
    set branch [[$driver findITerm A] getNet]
    if {[llength [$leaf getITerms]] != 2 || [$branch getName] eq "clk"} {
        error "cts: [$inst getName] is not on a leaf buffer of its own under the register tree"
    }
    set register_leaves [register_leaves_beside $branch $driver]
    set head ""
    if {$register_leaves == 0} {
        set head [$branch getName]
        set sram_pin_box [$clock_pin getBBox]
        set pin_x [expr {([$sram_pin_box xMin] + [$sram_pin_box xMax]) / 2}]
        set pin_y [expr {([$sram_pin_box yMin] + [$sram_pin_box yMax]) / 2}]
        set nearest ""
        foreach iterm [$branch getITerms] {
            set sibling [$iterm getInst]
            if {[$iterm isOutputSignal] || $sibling eq $driver} continue
            set output [$sibling findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set below [$output getNet]
            if {[register_leaves_beside $below ""] == 0} continue
            set box [$sibling getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $below
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            error "cts: [$inst getName] is not on a leaf buffer of its own under the register tree"
        }
        set branch $nearest
        set register_leaves [register_leaves_beside $branch ""]
    }
    puts $sram_report [format "%s branch %s register_leaves_beside %d leaf_buffer_removed %s moved_from_head %s" \
        [$inst getName] [$branch getName] $register_leaves [$driver getName] [expr {$head eq "" ? "-" : $head}]]
    $clock_pin disconnect
    $clock_pin connect $branch
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
}
close $sram_report

# scan chains by clock leaf
source [file dirname [info script]]/restitch.tcl

# constraints with the built tree
# Port budgets count from the registers' mean clock arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# port registers near the mean arrival
# The moves change the mean arrival a little, so the budgets are read again after them.
source [file dirname [info script]]/port_clocks.tcl
move_port_clocks $port_clock_band $port_clock_reach $port_clock_most_added $port_clock_wire_ps \
    $port_clock_buffer cts
detailed_placement
estimate_parasitics -placement
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
write_figures cts_built

# repair at both corners
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# hold by endpoint class, then the endpoints of no class (clock gate enables, output ports) at the least margin
source [file dirname [info script]]/endpoint_classes.tcl
source [file dirname [info script]]/hold_cells.tcl
repair_hold_classes cts $hold_margins_placement $hold_passes {
    detailed_placement
    estimate_parasitics -placement
}
repair_hold_missed [tcl::mathfunc::min {*}[dict values $hold_margins_placement]]
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_check.txt
estimate_parasitics -placement
write_figures cts
write_clock_figures cts

# supply pins of the cells added in this stage
global_connect
write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
