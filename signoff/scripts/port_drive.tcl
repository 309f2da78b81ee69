# Slew at the output port pins at one corner in one mode, and the scan_out driver distances.
source [file join [file dirname [info script]] load_design.tcl]
set check port_drive
set corner $::arg(corner)
set mode $::arg(mode)

check_file $check $::arg(odb)
check_file $check $::arg(sdc)

# Parasitics go in before the SDC, as sign-off reads them, because the
# port budgets are taken from the clock arrival when the SDC is read.
switch $corner {
    SS { read_slow_liberty $check $::arg(odb) }
    FF { read_fast_liberty $check $::arg(odb) }
    default { fail $check "unknown corner $corner" }
}
read_db $::arg(odb)
set source [annotate_parasitics $check $::arg(spef)]
if {$source eq "estimated from placement"} { fail $check "$::arg(odb) is not routed" }
if {$::arg(spef) ne ""} { check_annotation $check }
if {![read_constraints $::arg(sdc)]} { fail $check "$::arg(odb) has no clock tree, so its clocks can't be propagated" }
puts "$check: $corner $mode, propagated clocks, parasitics $source"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $::arg(table) w]

# Slew at the port pin
# A port's slew_max can give the smaller edge (701.8 ps fall at scan_out[15]
# against 726.4 ps rise at SS), so both edges are read and the larger kept.
set ports {}
foreach port [all_outputs] { lappend ports [get_full_name $port] $port }
if {![llength $ports]} { fail $check "no output ports" }
set over {}
set worst {}
foreach {name port} $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail $check "$name has no net" }
    set drivers 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {!$drivers} { fail $check "nothing drives $name" }

    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    foreach value [list $rise $fall] {
        if {![string is double -strict $value] || $value < 0 || $value > 1e6} {
            fail $check "no slew at $name ($rise rise, $fall fall)"
        }
    }
    set slew [expr {max($rise, $fall)}]
    puts $table [join [list slew $name $rise $fall] \t]
    if {$slew > $::arg(slew_limit)} { lappend over $name }
    if {![llength $worst] || $slew > [lindex $worst 1]} { set worst [list $name $slew] }
}
puts [format "%s: %s %s, %d output ports, worst slew %.2f ps at %s, %d over %s ps" \
    $check $corner $mode [expr {[llength $ports] / 2}] [lindex $worst 1] [lindex $worst 0] [llength $over] $::arg(slew_limit)]

# Every pin on a scan_out net
# The nets run from the chain's last flop through the scan-out buffer, any
# repeaters and the pin buffer to the port. STA finds each net from a pin
# of a buffer, whose names are plain, because the flop's output net can
# carry any name.
set net_over {}
foreach {name port} $ports {
    if {![string match {scan_out\[*\]} $name]} continue
    set net [[$block findBTerm $name] getNet]
    set sta_net [get_nets [$net getName]]
    set pins 0
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength $sta_net] != 1} { fail $check "no single net on the way from $name at depth $depth" }
        foreach pin [get_pins -of_objects $sta_net] {
            set rise [get_property $pin slew_max_rise]
            set fall [get_property $pin slew_max_fall]
            if {![string is double -strict $rise] || ![string is double -strict $fall]} {
                fail $check "no slew at [get_full_name $pin] on the way from $name"
            }
            puts $table [join [list netpin $name [get_full_name $pin] $rise $fall] \t]
            incr pins
            if {max($rise, $fall) > $::arg(slew_limit)} { lappend net_over "$name:[get_full_name $pin]" }
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        if {[llength $drivers] != 1} { fail $check "[$net getName] has [llength $drivers] drivers" }
        set inst [[lindex $drivers 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        set net [$input getNet]
        if {$net eq "NULL"} { fail $check "[$inst getName]/A is unconnected" }
        set sta_net [get_nets -of_objects [get_pins [$inst getName]/A]]
    }
    if {$depth == 16} { fail $check "more than 16 buffers behind $name" }
}
puts "$check: $corner $mode, [llength $net_over] pins over $::arg(slew_limit) ps on the scan_out nets"

# Scan-out driver distance
# Manhattan, from the centre of the port's first pin shape to the centre
# of the driving output pin.
set far {}
if {$::arg(geometry)} {
    set scan_ports 0
    foreach {name port} $ports {
        if {![string match {scan_out\[*\]} $name]} continue
        incr scan_ports
        set bterm [$block findBTerm $name]
        set drivers {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        if {[llength $drivers] != 1} { fail $check "$name has [llength $drivers] drivers" }
        set driver [lindex $drivers 0]
        lassign [$bterm getFirstPinLocation] placed pin_x pin_y
        if {!$placed} { fail $check "$name has no placed pin" }
        set box [$driver getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]
        set inst [$driver getInst]
        puts $table [join [list driver $name [$inst getName] [[$inst getMaster] getName] $distance] \t]
        if {$distance > $::arg(distance_limit)} { lappend far $name }
    }
    if {!$scan_ports} { fail $check "no scan_out ports" }
    puts "$check: $scan_ports scan_out drivers, [llength $far] over $::arg(distance_limit) um from their pins"
}

puts $table [join [list end $corner $mode [expr {[llength $ports] / 2}]] \t]
close $table

set broken {}
if {[llength $over]} { lappend broken "[llength $over] output ports over $::arg(slew_limit) ps at $corner $mode" }
if {[llength $net_over]} { lappend broken "[llength $net_over] pins on scan_out nets over $::arg(slew_limit) ps at $corner $mode" }
if {[llength $far]} { lappend broken "[llength $far] scan_out drivers over $::arg(distance_limit) um from their pins" }
if {[llength $broken]} { fail $check [join $broken ", "] }
puts "$check: PASS"
