# Product rule (c): every fourth M6 and M7 track kept free of block wiring

# A routing obstruction of wire width covers each reserved track across the die, for the chip's feed-throughs.
set die [$block getDieArea]
foreach layer_name $reserved_layers {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set count 0
    set index 0
    foreach track [track_coordinates $layer_name] {
        if {$index % $reserved_period == $reserved_phase} {
            if {[$layer getDirection] eq "HORIZONTAL"} {
                odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
            } else {
                odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
            }
            incr count
        }
        incr index
    }
    puts "reserved tracks: $count on $layer_name"
}
