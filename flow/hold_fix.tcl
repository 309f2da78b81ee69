# Hold buffers at the pins that repair_timing leaves (sourced by cts_post.tcl and eco.tcl)
#
# One repair_timing -hold call can stop short (RSZ-0064): in run r05 every
# endpoint it left was the SI pin of a copy_register instance. Here each pin
# under the margin gets delay buffers of its own, next to it, by
# insert_buffer -load_pins, as many as its worst corner needs at about 10 ps
# each, provided its setup slack keeps a margin for them. On the r05 tree it
# took hold from -71.3 to +2.4 ps (SS) and from -63.6 to -6.5 ps (FF) with
# 6,647 buffers on 1,590 pins, so it is a last resort after repair_timing.

# Slack of a pin at a corner, in ps, for min or max paths
proc hold_fix_slack {pin corner kind} {
  set ends [find_timing_paths -path_delay $kind -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc hold_fix {margin {step 10.0} {max_per_pin 6}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $pins $name] || [dict get $pins $name] > $slack} {
        dict set pins $name $slack
      }
    }
  }
  set buffers 0
  set skipped 0
  set index 0
  dict for {name slack} $pins {
    set setup [tcl::mathfunc::min [hold_fix_slack $name slow max] [hold_fix_slack $name fast max]]
    set count [expr {min($max_per_pin, int(ceil(($margin - $slack) / $step)))}]
    # each buffer costs about 2.5 steps at SS, where setup is judged
    set count [expr {min($count, int(floor(($setup - 20.0) / (2.5 * $step))))}]
    if {$count <= 0} {
      incr skipped
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [[$iterm getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name "hold_fix_$index" -net_name "hold_fix_net_$index"
      incr index
      incr buffers
    }
  }
  utl::info FLW 990 "hold fix: [dict size $pins] pins under $margin ps, $buffers buffers, $skipped pins left for want of setup slack"
  return $buffers
}
