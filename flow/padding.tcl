# Product rule (b): one site of padding each side of pin-dense cells

# A cell with five or more signal pins is padded, and so is every clock gate, which the rule names although
# the kit's gates have four. The padding lives in the session, so every stage that legalizes sources this.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} continue
        set signal_pins 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {SIGNAL CLOCK}} {
                incr signal_pins
            }
        }
        set lib_cell [get_lib_cells -quiet */[$master getName]]
        set clock_gate [expr {[llength $lib_cell] && [get_property [lindex $lib_cell 0] is_clock_gate]}]
        if {$signal_pins >= 5 || $clock_gate} {
            lappend padded_masters [$master getName]
        }
    }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding: [llength $padded_masters] masters padded by one site each side"
