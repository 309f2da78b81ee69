# Port budgets of each side on the register that sign-off would pick at its corner
#
# The SDC counts every port budget from one register's clock pin, the one
# nearest the mean clock arrival at every corner loaded (at_mean_arrival).
# Sign-off loads one corner at a time, so it picks the register nearest
# that corner's mean. A session with SS and FF loaded picks a compromise:
# on the routed layout of 1.0 it was 26.5 ps off the FF mean, which put
# the hold of the soft-read inputs 26.5 ps lower at FF than sign-off reads
# it (u_sr_ingress/data_pin[3]: -19.0 ps against +7.5). Sourced before the
# SDC in a session with both corners, this takes the -max delays from the
# register sign-off picks at SS and the -min delays from the one it picks at
# FF, so setup at SS and hold at FF see sign-off's budgets.

namespace eval port_reference {
  variable corner_of_side {max slow min fast}
  variable chosen {}
}

# The register nearest the mean arrival of the clock at one corner
proc port_reference::pin {clock corner} {
  variable chosen
  if {[dict exists $chosen $clock,$corner]} {
    return [dict get $chosen $clock,$corner]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    set off [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    utl::error FLW 946 "no register of $clock to count port budgets from at $corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  utl::info FLW 947 [format "%s port budgets at %s from %s (%.1f ps off the mean)" $clock $corner $label \
    [sta::time_sta_ui $off]]
  dict set chosen $clock,$corner $pin
  return $pin
}

# A referenced delay, once for each side that it gives
proc port_reference::wrap {command args} {
  variable corner_of_side
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [uplevel 1 [list port_reference::$command {*}$args]]
  }
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  set sides {}
  set plain {}
  foreach word [lreplace $args $at [expr {$at + 1}]] {
    if {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } else {
      lappend plain $word
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set pin [pin $clock [dict get $corner_of_side $side]]
    uplevel 1 [list port_reference::$command -reference_pin $pin -$side {*}$plain]
  }
}

foreach command {set_input_delay set_output_delay} {
  rename ::$command ::port_reference::$command
  proc ::$command args "port_reference::wrap $command {*}\$args"
}
