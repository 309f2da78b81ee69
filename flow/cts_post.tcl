# SRAM clocks, axi_clk root delay and timing repair after the tree (POST_CTS_TCL)

source $::env(LDPC_FLOW_DIR)/clock_report.tcl

# The flow SDC sets no fanout limit, and the one of cts_pre.tcl must not
# reach repair, so it is lifted past any net of the design.
set_max_fanout 10000 [current_design]

set ::clock_tree_built 1
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clocks
#
# Each SRAM gets a BUFx12 of its own at its clock pin, fed from the clk
# buffer whose output lets the pin see the edge 100 ps ahead of the
# registers that launch into it or capture from it, so the SRAM's 50 ps of
# hold on every input holds at both corners. Hung straight on a tree net,
# the 25 fF pin and its wire came out at best 43 ps ahead at SS and 2 ps at
# FF on the r03 tree. Buffers behind a clock gate would stop the SRAM, so
# only those reached from the root through plain buffers are taken.
set tree_buffers {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend tree_buffers $inst
      lappend nets $output
    }
  }
}
utl::info FLW 962 "[llength $tree_buffers] plain buffers on the clk tree"
set buffer_arrivals {}
foreach inst $tree_buffers {
  dict set buffer_arrivals $inst [dict get [pin_arrival "[$inst getName]/Y" clk] slow]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst findITerm clk] getNet] eq "NULL"} {
    lappend srams $inst
  }
}
lassign [register_latencies clk] clk_latencies clk_means
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_target 100e-12
set sram_window 12e-12

# Delay of the local buffer and the wire to it, in ps, first guessed and
# then learnt from each trial
set local_delay 20.0
set wire_per_um 0.3
set index 0
set used_sources {}
set sram_neighbour_means {}
foreach sram $srams {
  set sram_name [$sram getName]
  set neighbours [sram_neighbours $sram_name]
  set near [mean_of $clk_latencies $neighbours]
  if {[llength $near] == 0} {
    utl::error FLW 963 "no clk register talks to $sram_name"
  }
  dict set sram_neighbour_means $sram_name $near
  set target [expr {([dict get $near slow] - $sram_target) * 1e12}]
  set pin [$sram findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set local [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
  incr index
  $local setLocation [expr {max([$pin_box xMin] - 3 * $dbu, 0)}] [expr {max([$pin_box yMin] - 3 * $dbu, 0)}]
  $local setPlacementStatus PLACED
  set local_net [odb::dbNet_create $block "[$local getName]_y"]
  $local_net setSigType CLOCK
  [$local findITerm Y] connect $local_net
  $pin connect $local_net

  set best ""
  set best_error 1.0
  set tried {}
  for {set trial 0} {$trial < 4} {incr trial} {
    set choice ""
    set choice_error 1e9
    foreach inst $tree_buffers {
      if {$inst in $tried || $inst in $used_sources} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set predicted [expr {[dict get $buffer_arrivals $inst] * 1e12 + $local_delay + $wire_per_um * $distance}]
      set error [expr {abs($predicted - $target) + 0.05 * $distance}]
      if {$error < $choice_error} {
        set choice_error $error
        set choice $inst
        set choice_distance $distance
      }
    }
    lappend tried $choice
    set source_net [[$choice findITerm Y] getNet]
    [$local findITerm A] connect $source_net
    estimate_parasitics -placement
    set arrival [pin_arrival $sram_name/clk clk]
    set ahead [expr {[dict get $near slow] - [dict get $arrival slow]}]
    set local_delay [expr {[dict get $arrival slow] * 1e12 - [dict get $buffer_arrivals $choice] * 1e12 - $wire_per_um * $choice_distance}]
    if {abs($ahead - $sram_target) < $best_error} {
      set best_error [expr {abs($ahead - $sram_target)}]
      set best $source_net
    }
    if {abs($ahead - $sram_target) <= $sram_window} {
      break
    }
    [$local findITerm A] disconnect
  }
  if {[[$local findITerm A] getNet] eq "NULL"} {
    [$local findITerm A] connect $best
    estimate_parasitics -placement
  }
  lappend used_sources [[$best getFirstOutput] getInst]
  set arrival [pin_arrival $sram_name/clk clk]
  utl::info FLW 964 [format "%s from %s, %s ps ahead at SS, %s ps at FF, of %d registers" \
    $sram_name [$best getName] \
    [ps [expr {[dict get $near slow] - [dict get $arrival slow]}]] \
    [ps [expr {[dict get $near fast] - [dict get $arrival fast]}]] [llength $neighbours]]
}

# Each SRAM on a net of its own, but the later ones still load the tree
foreach sram_name [dict keys $sram_neighbour_means] {
  set near [dict get $sram_neighbour_means $sram_name]
  set arrival [pin_arrival $sram_name/clk clk]
  set ahead_slow [expr {[dict get $near slow] - [dict get $arrival slow]}]
  set ahead_fast [expr {[dict get $near fast] - [dict get $arrival fast]}]
  if {$ahead_slow < 80e-12 || $ahead_slow > 120e-12 || $ahead_fast < 35e-12} {
    utl::warn FLW 967 "$sram_name is [ps $ahead_slow] ps ahead at SS and [ps $ahead_fast] ps at FF"
  }
}

# axi_clk root delay
#
# The AXI tree has 80 sinks and comes out far shorter than the core's.
# Buffers at its root bring its mean to the core's mean, so the crossing
# stays balanced and hold repair only covers what is left.
set delay_cell BUFx2_ASAP7_75t_L
set root [[$block findBTerm axi_clk] getNet]
set first_load [lindex [$root getITerms] 0]
lassign [[$first_load getInst] getLocation] x y
set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
lassign [register_latencies clk] clk_latencies clk_means
lassign [register_latencies axi_clk] axi_latencies axi_means
set gap [expr {[dict get $clk_means slow] - [dict get $axi_means slow]}]

# One buffer gives the step, then the rest go in at once, and the last
# ones are added one at a time.
proc delay_axi_root {count} {
  upvar root root delay_cell delay_cell location location added added
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_cell -net [$root getName] -location $location \
      -buffer_name axi_clk_delay -net_name axi_clk_delay
    incr added
  }
  estimate_parasitics -placement
}
set added 0
delay_axi_root 1
lassign [register_latencies axi_clk] axi_latencies axi_means
set new_gap [expr {[dict get $clk_means slow] - [dict get $axi_means slow]}]
set step [expr {$gap - $new_gap}]
set gap $new_gap
delay_axi_root [expr {max(0, int(floor($gap / $step)) - 1)}]
lassign [register_latencies axi_clk] axi_latencies axi_means
set gap [expr {[dict get $clk_means slow] - [dict get $axi_means slow]}]
while {$gap > $step / 2 && $added < 60} {
  delay_axi_root 1
  lassign [register_latencies axi_clk] axi_latencies axi_means
  set gap [expr {[dict get $clk_means slow] - [dict get $axi_means slow]}]
}
utl::info FLW 965 [format "axi_clk root delayed by %d buffers, mean %s ps against clk %s ps at SS, %s against %s at FF" \
  $added [ps [dict get $axi_means slow]] [ps [dict get $clk_means slow]] \
  [ps [dict get $axi_means fast]] [ps [dict get $clk_means fast]]]

# Constraints against the built tree
#
# SDC_FILE is erased by this stage, so the flow SDC comes under its own
# name. Port delays now count from the registers' mean arrival.
source $::env(LDPC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $::env(REPORTS_DIR)/4_clock_pre_repair.rpt

# Repair at both corners
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

clock_report $::env(REPORTS_DIR)/4_clock.rpt
foreach corner {slow fast} {
  utl::info FLW 966 [format "after repair at %s: setup WNS %.1f TNS %.1f, hold WNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}
