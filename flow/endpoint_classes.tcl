# Endpoint classes of hold repair: SRAM inputs, scan serial inputs, input port registers, other registers and
# output ports. The caller has the design, its libraries and its SDC loaded.

# cone boundaries: registers, macros and clock gates
foreach cell [all_registers -cells] {
    set boundary($cell) 1
}
foreach pin [get_pins -hierarchical */GCLK] {
    set boundary([get_cells -of_objects $pin]) 1
}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] in $macro_masters} {
        set macro_cell($cell) 1
    }
}

foreach port [all_outputs] {
    set output_port($port) 1
}

# nets reached from a data input port
# The clock and the two test controls are left out, because they are a clock or a constant in both modes.
set queue {}
foreach port [all_inputs] {
    if {[get_full_name $port] in {clk scan_en test_mode}} continue
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
        error "endpoint classes: no net at port [get_full_name $port]"
    }
    lappend queue $net
}
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "" || [info exists port_reach($net)]} continue
    set port_reach($net) 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[info exists boundary($cell)]} continue
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            lappend queue [get_nets -quiet -of_objects $output]
        }
    }
}

proc endpoint_class {endpoint} {
    global macro_cell port_reach output_port
    if {[info exists output_port($endpoint)]} {
        return output_port
    }
    if {[info exists macro_cell([get_cells -of_objects $endpoint])]} {
        return sram
    }
    if {[get_property $endpoint lib_pin_name] eq "SI"} {
        return scan_si
    }
    if {[info exists port_reach([get_nets -of_objects $endpoint])]} {
        return input_port
    }
    return register
}
