# Port budgets that count from sign-off's register at SS and at FF at once
#
# The SDC counts every port budget from one register's clock pin, the one
# nearest the mean clock arrival at every corner loaded (at_mean_arrival).
# A session with one corner, as sign-off's, picks the register nearest that
# corner's mean: A at SS and B at FF. A session with SS and FF loaded picks
# a compromise: on the routed layout of 1.0 it was 26.5 ps off the FF mean,
# which put the hold of the soft-read inputs 26.5 ps lower at FF than
# sign-off reads it (u_sr_ingress/data_pin[3]: -19.0 ps against +7.5).
#
# OpenSTA keeps one input delay for each port and clock edge, with one
# reference pin for both sides: a second set_input_delay with another
# reference pin moves the first one's budgets onto the new pin (run r16's
# first ECO read SS hold 17 ps over sign-off's that way). It counts a
# -max budget from the reference pin's late arrival and a -min budget from
# its early arrival, which differ by the SDC's cell derates (on the layout
# of r16, 341.0 and 387.6 ps at A). So every budget of a clock counts from
# one pin R of its tree, and each side's budget is moved:
#   -max by R's late arrival at SS less A's (exact at SS; FF's setup, over
#        150 ps, is not what the repair is bound by);
#   -min by R's early arrival at FF less B's (exact at FF), and R is the pin
#        whose early arrival at SS less its early arrival at FF comes
#        nearest to A's at SS less B's at FF, so that SS's hold is off by
#        only the residual that FLW 947 prints.
# R is looked for among the registers' clock pins and the pins of the tree's
# buffers above them: on r16's layout no register came nearer than 7.8 ps.
#
# Use, in a session with the slow and fast corners loaded:
#   source port_reference.tcl; read_sdc ...   (delays recorded as given)
#   read_spef ...
#   port_reference::choose                    (A and B on the parasitics)
#   port_reference::apply                     (R, and the delays set again)
# Sign-off reads its parasitics before the SDC, so A and B are picked on
# extracted arrivals. Picked before the parasitics, as in r16's round 1,
# B stood 18.4 ps after the extracted FF mean, and sign-off read FF hold on
# the soft-read inputs 15.5 ps under the flow (-7.3 against +8.3 ps).

namespace eval port_reference {
  # {command args} of each referenced delay, in the SDC's order
  variable calls {}
  # {clock {slow name fast name}}
  variable picks {}
}

proc port_reference::clock_of {words} {
  return [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
}

proc port_reference::check_corners {clock means} {
  if {[lsort [dict keys $means]] ne {fast slow}} {
    utl::error FLW 948 "port budgets of $clock need the corners slow and fast loaded, not [dict keys $means]"
  }
}

# Sign-off's picks A and B of every clock with a referenced delay, on the
# same midway arrival that at_mean_arrival ranks by
proc port_reference::choose {} {
  variable calls
  variable picks
  set picks {}
  foreach call $calls {
    set clock [clock_of [lindex $call 1]]
    if {[dict exists $picks $clock]} {
      continue
    }
    lassign [::clock_arrival::measure $clock] name pins means
    check_corners $clock $means
    foreach corner {slow fast} {
      set best {}
      dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} {
          continue
        }
        set off [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
        set label [sta::get_full_name $pin]
        if {$best eq "" || $off < [lindex $best 0] || ($off == [lindex $best 0] && $label < [lindex $best 1])} {
          set best [list $off $label]
        }
      }
      if {$best eq ""} {
        utl::error FLW 946 "no register of $clock to count port budgets from at $corner"
      }
      dict set picks $clock $corner [lindex $best 1]
    }
  }
  if {![dict size $picks]} {
    utl::error FLW 945 "no referenced port delay was recorded: source port_reference.tcl before the SDC"
  }
}

# {early_slow late_slow early_fast late_fast} of the clock's rising source
# edge at a pin, or {} where it does not reach the pin upright at both corners
proc port_reference::arrivals {pin name} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$clock eq $name && $edge eq "rise"} {
        dict set found $corner $side $time
      }
    }
  }
  set result {}
  foreach corner {slow fast} {
    foreach side {min max} {
      if {![dict exists $found $corner $side]} {
        return {}
      }
      lappend result [dict get $found $corner $side]
    }
  }
  return $result
}

# {name pin arrivals} of the registers' clock pins and of the pins of the
# buffers above them, everywhere the clock reaches upright at both corners
proc port_reference::candidates {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  check_corners $clock $means
  set found {}
  set seen {}
  set sinks [dict keys $pins]
  foreach pin $sinks {
    set times [arrivals $pin $name]
    if {[llength $times]} {
      dict set found [sta::get_full_name $pin] [list $pin $times]
    }
  }
  while {[llength $sinks]} {
    set drivers {}
    foreach net [get_nets -quiet -of_objects $sinks] {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set label [sta::get_full_name $pin]
        if {![dict exists $seen $label]} {
          dict set seen $label 1
          lappend drivers $pin
        }
      }
    }
    set sinks {}
    foreach pin $drivers {
      foreach side [concat [list $pin] [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]] {
        set times [arrivals $side $name]
        if {![llength $times]} {
          continue
        }
        dict set found [sta::get_full_name $side] [list $side $times]
        if {$side ne $pin} {
          lappend sinks $side
        }
      }
    }
  }
  return $found
}

# R and the moves of each clock on the present arrivals, and every recorded
# delay set again on R
proc port_reference::apply {} {
  variable calls
  variable picks
  if {![dict size $picks]} {
    utl::error FLW 945 "port_reference::choose has not run"
  }
  set moves {}
  dict for {clock pick} $picks {
    set found [candidates $clock]
    foreach corner {slow fast} {
      if {![dict exists $found [dict get $pick $corner]]} {
        utl::error FLW 946 "$clock register [dict get $pick $corner] has no arrival at both corners"
      }
    }
    lassign [lindex [dict get $found [dict get $pick slow]] 1] a_early_slow a_late_slow
    lassign [lindex [dict get $found [dict get $pick fast]] 1] - - b_early_fast
    set target [expr {$a_early_slow - $b_early_fast}]
    set best {}
    foreach label [lsort [dict keys $found]] {
      lassign [dict get $found $label] pin times
      lassign $times early_slow late_slow early_fast
      set residual [expr {$early_slow - $early_fast - $target}]
      if {$best eq "" || abs($residual) < abs([lindex $best 0])} {
        set best [list $residual $label $pin $late_slow $early_fast]
      }
    }
    lassign $best residual label pin late_slow early_fast
    set max_move [sta::time_sta_ui [expr {$late_slow - $a_late_slow}]]
    set min_move [sta::time_sta_ui [expr {$early_fast - $b_early_fast}]]
    utl::info FLW 947 [format "%s port budgets from %s, -max moved by %.2f ps as from %s at SS, -min by %.2f ps as from %s at FF (residual at SS %.3f ps)" \
      $clock $label $max_move [dict get $pick slow] $min_move [dict get $pick fast] [sta::time_sta_ui $residual]]
    dict set moves $clock [list $pin $max_move $min_move]
  }
  set count 0
  foreach call $calls {
    lassign $call command words
    lassign [dict get $moves [clock_of $words]] pin max_move min_move
    # Sides named on the line, or both; the first word that is neither an
    # option nor an option's value is the budget
    set sides {}
    set plain {}
    set skip 0
    set drop 0
    set budget ""
    set budget_at -1
    foreach word $words {
      if {$drop} {
        set drop 0
        continue
      } elseif {$skip} {
        set skip 0
      } elseif {$word eq "-reference_pin"} {
        set drop 1
        continue
      } elseif {$word eq "-clock"} {
        set skip 1
      } elseif {$word in {-max -min}} {
        lappend sides [string range $word 1 end]
        continue
      } elseif {$budget eq "" && [string is double -strict $word]} {
        set budget $word
        set budget_at [llength $plain]
      } elseif {$budget eq "" && [string index $word 0] ne "-"} {
        break
      }
      lappend plain $word
    }
    if {$budget eq ""} {
      utl::error FLW 949 "$command $words: no budget"
    }
    if {![llength $sides]} {
      set sides {max min}
    }
    # An input counted from a later pin arrives later, so its budget shrinks;
    # an output counted from a later pin is required later, so its budget grows
    set sign [expr {$command eq "set_input_delay" ? -1 : 1}]
    foreach side $sides {
      set move [expr {$side eq "max" ? $max_move : $min_move}]
      set line [lreplace $plain $budget_at $budget_at [expr {$budget + $sign * $move}]]
      port_reference::$command -reference_pin $pin -$side {*}$line
      incr count
    }
  }
  utl::info FLW 944 "$count port delays set again on [dict size $moves] reference pins"
}

proc port_reference::wrap {command args} {
  variable calls
  if {[lsearch -exact $args -reference_pin] >= 0} {
    lappend calls [list $command $args]
  }
  return [uplevel 1 [list port_reference::$command {*}$args]]
}

foreach command {set_input_delay set_output_delay} {
  rename ::$command ::port_reference::$command
  proc ::$command args "port_reference::wrap $command {*}\$args"
}
