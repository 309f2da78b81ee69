# Liberty view of the block at one corner: VIEWS_ODB, VIEWS_SPEF, VIEWS_HANDOFF (func, same corner), VIEWS_CORNER (SS or FF), VIEWS_OUT
#
# One corner a session. With both loaded, the fast view gets the slow
# clock-to-output, which hides hold at the top.

foreach lib $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $::env(VIEWS_CORNER)]) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
source [file join [file dirname [info script]] names.tcl]
views_relative_names
read_spef $::env(VIEWS_SPEF)

# Constraints
#
# The hand-off SDC is the project's SDC with the clock tree built, its
# derates and plain port delays. write_timing_model counts a port's driving
# cell into every arc from the port (25 ps on each clock port), and the top
# drives the pins itself, so the driving cells are dropped here.
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_HANDOFF)

set name ldpc_decoder_[string tolower $::env(VIEWS_CORNER)]
file mkdir $::env(VIEWS_OUT)
set raw $::env(VIEWS_OUT)/$name.raw.lib
write_timing_model -library_name $name -cell_name ldpc_decoder $raw

# Calibration
#
# write_timing_model sets the derates aside, so its setup and hold values
# are nominal, 5% of clock latency and path short of the block's own (up to
# 31 ps at SS on the r07eco layout). Each value gains the slack that the
# derates cost at its port.
#
# It also gives every output a single clock-to-output arc, from the latest
# path without the SDC's load. The top would time hold on that arc too,
# although an output fed by two registers (dec_status through the valid
# gate) can switch 117 ps earlier there, and the delay that the load adds
# on a long output wire is missing (29 ps on scan_out[15]). So each arc is
# moved to the latest nominal arrival at the SDC's load, and a copy at the
# earliest one is added.
#
# The SPEF is read again first, because the timer kept the net reductions
# that write_timing_model made without the loads.
read_spef $::env(VIEWS_SPEF)

proc port_figures {} {
  set figures {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      continue
    }
    set pin [sta::get_port_pin $port]
    set values {}
    foreach property {slack_max slack_min arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
      lappend values [get_property $pin $property]
    }
    lappend values [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    dict set figures [get_full_name $port] $values
  }
  return $figures
}
set derated [port_figures]
unset_timing_derate
set nominal [port_figures]

proc numbers {line} {
  if {![regexp {^\s*\w+\("([^"]*)"\);$} $line -> text]} {
    error "cannot read table line: $line"
  }
  return [lmap number [split $text ,] { string trim $number }]
}

proc shifted {line delta} {
  regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail
  set moved [lmap number [numbers $line] { format %.5f [expr {$number + $delta}] }]
  return "$head[join $moved ,]$tail"
}

# Linear in the load, and straight on beyond the table's ends
proc table_at {index values load} {
  set last [expr {[llength $index] - 1}]
  set at 0
  while {$at < $last - 1 && $load > [lindex $index $at+1]} {
    incr at
  }
  lassign [lrange $index $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Each timing group is read whole and written with its check values
# moved, or as two arcs, latest and earliest. OpenSTA keeps only one of two
# arcs that agree in pins, type and conditions, so the earliest carries an
# sdf_cond of its own.
proc rewrite {group pin capacitance} {
  upvar #0 derated derated nominal nominal
  if {![regexp {timing_type : (\w+);} [join $group \n] -> type]} {
    error "timing group without a type at pin $pin"
  }
  set figures [dict get $nominal $pin]
  set latest {}
  set earliest {}
  foreach line $group {
    regexp {^\s*(\w+)\([^)]*\) \{$} $line -> table
    if {[string match *index_1(* $line]} {
      set index [numbers $line]
    }
    set early $line
    if {[string match *values(* $line]} {
      switch -regexp -- $type {
        {^(setup|hold)_rising$} {
          set at [dict get {setup 0 hold 1} [lindex [split $type _] 0]]
          set line [shifted $line [expr {[lindex $figures $at] - [lindex [dict get $derated $pin] $at]}]]
        }
        {^rising_edge$} {
          if {$table in {cell_rise cell_fall}} {
            set first [dict get {cell_rise 2 cell_fall 4} $table]
            set now [table_at $index [numbers $line] [expr {$capacitance + [lindex $figures 6]}]]
            set early [shifted $line [expr {[lindex $figures [expr {$first + 1}]] - $now}]]
            set line [shifted $line [expr {[lindex $figures $first] - $now}]]
          }
        }
        {^(min|max)_clock_tree_path$} {}
        default {
          error "no rule for $type arcs at pin $pin"
        }
      }
    }
    lappend latest $line
    lappend earliest $early
    if {[regexp {^(\s*)timing_type : rising_edge;$} $line -> indent]} {
      lappend earliest "${indent}sdf_cond : \"earliest\";"
    }
  }
  if {$type eq "rising_edge"} {
    return [concat $latest $earliest]
  }
  return $latest
}

set input [open $raw r]
set output [open $::env(VIEWS_OUT)/$name.lib w]
puts $output "/* Generated by flow/views/timing_model.tcl from [file tail $::env(VIEWS_HANDOFF)] on the routed block at $::env(VIEWS_CORNER). */"
set pin ""
set capacitance 0
set group {}
set depth 0
while {[gets $input line] >= 0} {
  regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
  regexp {^\s*capacitance : ([0-9.eE+-]+);$} $line -> capacitance
  if {![llength $group] && ![regexp {^\s*timing\(\) \{$} $line]} {
    puts $output $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 0} {
    puts $output [join [rewrite $group $pin $capacitance] \n]
    set group {}
  }
}
close $input
close $output
file delete $raw
puts "timing_model: $name.lib"
