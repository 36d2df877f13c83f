# Endpoint classes of hold repair: SRAM inputs, scan links within one clock leaf and across leaves, input port
# registers (the chains' first scan inputs among them), other registers and output ports. The caller has the
# design, its libraries and its SDC loaded.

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

# The clock net of a cell's clock pin.
proc clock_net {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            return [get_full_name [get_nets -of_objects $pin]]
        }
    }
    return ""
}

# A scan link launches and captures on the same leaf net when the flop that drives its scan input, through
# any buffers and hold cells, hangs on the same clock net as the flop that it feeds.
proc same_leaf {endpoint} {
    set net [get_nets -of_objects $endpoint]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            return 0
        }
        set cell [get_cells -of_objects $driver]
        set master [get_lib_cells -of_objects $cell]
        if {![get_property $master is_buffer] && ![get_property $master is_inverter]} break
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    set source [clock_net $cell]
    return [expr {$source ne "" && $source eq [clock_net [get_cells -of_objects $endpoint]]}]
}

proc endpoint_class {endpoint} {
    global macro_cell port_reach output_port class_of
    set name [get_full_name $endpoint]
    if {[info exists class_of($name)]} {
        return $class_of($name)
    }
    if {[info exists output_port($endpoint)]} {
        set class output_port
    } elseif {[info exists macro_cell([get_cells -of_objects $endpoint])]} {
        set class sram
    } elseif {[info exists port_reach([get_nets -of_objects $endpoint])]} {
        set class input_port
    } elseif {[get_property $endpoint lib_pin_name] eq "SI"} {
        set class [expr {[same_leaf $endpoint] ? "scan_si" : "scan_link"}]
    } else {
        set class register
    }
    set class_of($name) $class
    return $class
}
