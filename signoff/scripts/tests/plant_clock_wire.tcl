# Deliberately bad input for clock_spacing: a 1 um signal wire on M4 or M5 beside a clock wire
# of a rule net, 1.2 times the layer's own spacing away, so inside the tree's double spacing.
# PLANT_IN=routed.odb PLANT_OUT=planted.odb openroad -no_init -exit plant_clock_wire.tcl
read_db $::env(PLANT_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# First straight run of 2 um or more on M4 or M5 of a rule net: {net layer x0 y0 x1 y1}
proc clock_run {block} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set last {}
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
                set last {}
                continue
            }
            if {$opcode == $::odb::dbWireDecoder_POINT} {
                set point [lrange [$decoder getPoint] 0 1]
            } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint_ext] 0 1]
            } else {
                continue
            }
            set layer [[$decoder getLayer] getName]
            if {[llength $last] && $layer in {M4 M5}} {
                lassign $last x0 y0
                lassign $point x1 y1
                if {abs($x1 - $x0) + abs($y1 - $y0) >= 2 * [$block getDbUnitsPerMicron]} {
                    return [list $net $layer $x0 $y0 $x1 $y1]
                }
            }
            set last $point
        }
    }
    error "no rule net has a straight run of 2 um on M4 or M5"
}

lassign [clock_run $block] clock_net layer_name x0 y0 x1 y1
set layer [$tech findLayer $layer_name]
set clock_width [$layer getWidth]
set layer_rule [[$clock_net getNonDefaultRule] getLayerRule $layer]
if {$layer_rule ne "NULL"} { set clock_width [$layer_rule getWidth] }
set gap [expr {round(1.2 * [$layer getSpacing])}]
set offset [expr {$clock_width / 2 + $gap + [$layer getWidth] / 2}]
set half [expr {[$block getDbUnitsPerMicron] / 2}]
set middle_x [expr {($x0 + $x1) / 2}]
set middle_y [expr {($y0 + $y1) / 2}]

# Parallel to the run, on its upper or right side
if {$y0 == $y1} {
    set start [list [expr {$middle_x - $half}] [expr {$y0 + $offset}]]
    set end [list [expr {$middle_x + $half}] [expr {$y0 + $offset}]]
} else {
    set start [list [expr {$x0 + $offset}] [expr {$middle_y - $half}]]
    set end [list [expr {$x0 + $offset}] [expr {$middle_y + $half}]]
}
set net [odb::dbNet_create $block planted_signal]
$net setSigType SIGNAL
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint {*}$start
$encoder addPoint {*}$end
$encoder end
puts "planted_signal on $layer_name from ($start) to ($end) dbu, $gap dbu from [$clock_net getName]"
write_db $::env(PLANT_OUT)
