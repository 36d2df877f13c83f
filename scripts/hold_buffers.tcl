# Hold buffers of the final layout, the endpoints that each one serves, and their hold slack at one corner and mode
# Environment: PLATFORM_DIR, DEF, SPEF, CORNER, MODE, SDC, HOLD_CELLS (instance name pattern) and REPORT.

source [file dirname [info script]]/../flow/settings.tcl

# libraries and layout
foreach flavour $threshold_flavours {
    set vt [dict get {L LVT SL SLVT R RVT} $flavour]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_$::env(CORNER)_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_$::env(CORNER)_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
read_lef $tech_lef
foreach flavour $threshold_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
# In shift mode the timer passes no clock through a gate whose test enable is held at 1, which leaves the
# gated registers without a hold check. The held value changes no delay, so it is released in both modes.
unset_case_analysis [get_ports test_mode]
read_spef $::env(SPEF)

# hold buffers
set hold_cells [get_cells $::env(HOLD_CELLS)]
if {![llength $hold_cells]} {
    error "hold buffers: no instance matches $::env(HOLD_CELLS)"
}
foreach cell $hold_cells {
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        error "hold buffers: [get_full_name $cell] is a [get_property $cell ref_name], not a buffer"
    }
    set hold([get_full_name $cell]) 1
}

source [file dirname [info script]]/../flow/endpoint_classes.tcl

# Fanout cone of a net up to the next boundary pin or output port. Every net is entered once, so a loop
# through combinational logic ends.
proc cone_endpoints {net} {
    global cone boundary output_port
    if {[info exists cone($net)]} {
        return $cone($net)
    }
    set cone($net) {}
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[info exists boundary($cell)]} {
            lappend found $pin
            continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} {
                lappend found {*}[cone_endpoints $next]
            }
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
            set output_port($port) 1
            lappend found $port
        }
    }
    set cone($net) [lsort -unique $found]
    return $cone($net)
}

set report [open $::env(REPORT) w]
puts $report [join [list session $::env(CORNER) $::env(MODE) $::env(SPEF)] "\t"]

# buffers and their endpoints
set served {}
foreach cell $hold_cells {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set endpoints [cone_endpoints [get_nets -of_objects $output]]
    set area [get_property [get_lib_cells -of_objects $cell] area]
    puts $report [join [list buffer [get_full_name $cell] [get_property $cell ref_name] $area \
        [join [lsort [lmap endpoint $endpoints {get_full_name $endpoint}]] " "]] "\t"]
    lappend served {*}$endpoints
}

# worst hold path of every endpoint served
# The hold buffers on that path and their cell delay show how much of the hold need they carry.
foreach endpoint [lsort -unique $served] {
    set name [get_full_name $endpoint]
    sta::redirect_string_begin
    report_checks -path_delay min -to $endpoint -format json
    set text [sta::redirect_string_end]
    if {![regexp {"slack": ([-+0-9.eE]+)} $text -> slack]} {
        puts $report [join [list endpoint $name [endpoint_class $endpoint] none - 0 0 0 0] "\t"]
        continue
    }
    regexp {"startpoint": "([^"]*)"} $text -> startpoint
    regexp {"margin": ([-+0-9.eE]+)} $text -> margin
    set point {"pin": "([^"]*)",[^\}]*"arrival": ([-+0-9.eE]+)}
    set source_start [string first {"source_path"} $text]
    set target_start [string first {"target_clock_path"} $text $source_start]
    set source_points [regexp -all -inline $point [string range $text $source_start $target_start]]
    set target_points [regexp -all -inline $point [string range $text $target_start end]]
    set buffers 0
    set delay 0.0
    set previous ""
    foreach {-> pin arrival} $source_points {
        set instance [file dirname $pin]
        if {[info exists hold($instance)] && [file tail $pin] ne "A" && $previous ne ""} {
            incr buffers
            set delay [expr {$delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    # Skew is the capture clock pin's arrival less the launch clock pin's (or the input's arrival, for a path from
    # a port), with the reconvergence credit, which the report gives apart, taken off.
    set launch [lindex $source_points 2]
    if {[regexp -indices {"source_clock_path"} $text]} {
        set clock_points [regexp -all -inline $point [string range $text 0 $source_start]]
        if {[llength $clock_points]} {
            set launch [lindex $clock_points end]
        }
    }
    set crpr 0.0
    regexp {"crpr": ([-+0-9.eE]+)} $text -> crpr
    set skew [expr {[llength $target_points] ? [lindex $target_points end] - $launch + $crpr : 0.0}]
    puts $report [join [list endpoint $name [endpoint_class $endpoint] [format %.2f [expr {$slack * 1e12}]] \
        $startpoint $buffers [format %.2f [expr {$delay * 1e12}]] [format %.2f [expr {$skew * 1e12}]] \
        [format %.2f [expr {$margin * 1e12}]]] "\t"]
}
close $report
