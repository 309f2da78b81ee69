# Fixed line order for the hand-off SDCs
#
# write_sdc keeps its sections in one order, but inside some of them it
# follows no sorted key: the lib-cell timing derates come out in the order
# of the Liberty cells in memory, which differs between the SS and FF
# sessions of one run and between runs at two paths, and the -max and -min
# delays of one port come out in either order. A rebuild must give the same
# bytes ([[rebuilt]]), so every run of lines whose order does not change
# what they constrain is put in one order here.
#
# A line is kept with the comment lines just above it. Runs of consecutive
# lines of one command from the list below are sorted by the object that
# they constrain, then by the whole line, in Tcl's dictionary order (so
# bit 4 comes before bit 15). These commands set one value for each object
# and option set, so their order matters only when two lines of a run set
# the same thing; such a pair stops the write, because sorting could change
# which one wins. Every other line keeps its place.
#
# Sourced by handoff_sdc.tcl. Run on its own, it puts each file given in the
# fixed order in place: tclsh sdc_order.tcl FILE...

namespace eval sdc_order {
  variable free {
    set_clock_uncertainty set_input_delay set_output_delay set_load set_driving_cell
    set_timing_derate set_false_path set_max_delay set_min_delay set_multicycle_path
  }
  # The header line that says so, below the writer's own two
  variable note "# Lines in the fixed order of flow/views/sdc_order.tcl."
}

# What a line sets: the line without its values (every plain number)
proc sdc_order::setting {line} {
  return [regsub -all {(^|\s)-?[0-9]+(\.[0-9]+)?(?=\s|$)} $line {\1#}]
}

# The object that a line constrains: its last bracketed query, or none
proc sdc_order::object {line} {
  if {[regexp {.*(\[get_[a-z_]+ [^\]]*\])} $line -> query]} {
    return $query
  }
  return ""
}

proc sdc_order::sort_run {run} {
  set keyed {}
  set seen [dict create]
  foreach entry $run {
    set line [lindex $entry end]
    set setting [setting $line]
    if {[dict exists $seen $setting]} {
      error "sdc_order: two lines set the same thing, so their order matters:\n  [dict get $seen $setting]\n  $line"
    }
    dict set seen $setting $line
    lappend keyed [list "[object $line] $line" $entry]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Lines in, the same lines out in the fixed order
proc sdc_order::fixed {lines} {
  variable free
  # Entries: the comment lines above a command, then the command
  set entries {}
  set pending {}
  foreach line $lines {
    if {[string index $line 0] eq "#"} {
      lappend pending $line
      continue
    }
    lappend entries [concat $pending [list $line]]
    set pending {}
  }
  if {[llength $pending]} {
    error "sdc_order: comment lines at the end with no command below them"
  }
  set out {}
  set run {}
  set run_command ""
  foreach entry [concat $entries [list [list ""]]] {
    set command [lindex [split [lindex $entry end]] 0]
    if {$command eq $run_command && $command in $free} {
      lappend run $entry
      continue
    }
    if {[llength $run]} {
      if {$run_command in $free} {
        set run [sort_run $run]
      }
      foreach kept $run {
        lappend out {*}$kept
      }
    }
    set run [list $entry]
    set run_command $command
  }
  return $out
}

# On its own: each file in place, the header comment lines kept on top and
# the note added below them
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  if {![llength $argv]} {
    puts stderr "usage: tclsh sdc_order.tcl FILE..."
    exit 2
  }
  foreach path $argv {
    set channel [open $path r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set header {}
    while {[llength $lines] && [regexp {^# (Generated|Times)} [lindex $lines 0]]} {
      lappend header [lindex $lines 0]
      set lines [lrange $lines 1 end]
    }
    if {[lindex $lines 0] eq $sdc_order::note} {
      set lines [lrange $lines 1 end]
    }
    lappend header $sdc_order::note
    set channel [open $path w]
    puts $channel [join [concat $header [sdc_order::fixed $lines]] \n]
    close $channel
    puts "sdc_order: $path"
  }
}
