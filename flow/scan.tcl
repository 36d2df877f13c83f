# Scan flops swapped in after the floorplan

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Every flop becomes its scan twin of the same size and threshold, with its enable on scan_en. The kit's SDFH
# has QN alone, like DFFHQN, so data and output keep their nets. Scan inputs are stitched after the first placement.
set swapped 0
set twins {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge size flavour]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
            error "scan: [$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_$flavour]
    if {$twin eq "NULL"} {
        error "scan: no SDF${edge}x${size}_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    dict incr twins [$twin getName]
    incr swapped
}
puts "scan: $swapped flops swapped ($twins)"

# supply pins of the cells added in this stage
global_connect
write_db $flow_dir/scan.odb
write_def $flow_dir/scan.def
