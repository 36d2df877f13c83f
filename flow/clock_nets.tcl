# Clock nets above the leaf level, traced up from the register and macro clock pins through buffers and gates

proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set leaves {}
    set pending {}
    foreach pin [all_registers -clock_pins] {
        set net [[$block findITerm [get_full_name $pin]] getNet]
        if {$net ne "NULL" && ![dict exists $leaves [$net getId]]} {
            dict set leaves [$net getId] 1
            lappend pending $net
        }
    }
    set seen {}
    set above {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        set gate [get_property $cell is_clock_gate]
        if {!$gate && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set pin [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$input getMTerm] getName]] 0]
            if {!$gate || [get_property $pin is_clock]} {
                lappend pending [$input getNet]
                dict set above [[$input getNet] getId] 1
            }
        }
    }
    # A net that feeds a buffer or gate of the tree is above the leaf level, even where it also reaches a sink.
    set trunk {}
    dict for {id net} $seen {
        if {![dict exists $leaves $id] || [dict exists $above $id]} {
            lappend trunk $net
        }
    }
    return $trunk
}
