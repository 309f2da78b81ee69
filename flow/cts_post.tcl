# Gated branches, SRAM clocks, axi_clk root delay, clock pins, port
# registers, scan order and timing repair after the tree (POST_CTS_TCL)

source $::env(LDPC_FLOW_DIR)/clock_report.tcl

# The flow SDC sets no fanout limit, and the one of cts_pre.tcl must not
# reach repair, so it is lifted past any net of the design.
set_max_fanout 10000 [current_design]

set ::clock_tree_built 1
source $::env(LDPC_FLOW_DIR)/clock_wire.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gated branches at the mean arrival
#
# The builder balances the branches behind the RTL's clock gates against
# the free registers only coarsely: in run r05 the registers behind a gate
# saw the edge up to 90 ps (FF) before the free ones, and most shift paths
# between the two missed hold. Each gate whose registers arrive early on
# average gets delay buffers at its clock pin, first by a guessed step and
# then by the step that each gate showed.
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_register $inst]} {
        lappend found [get_full_name [get_cells [$inst getName]]]
      }
    }
  }
  return $found
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_registers {}
foreach gate $gates {
  dict set gate_registers $gate [gated_registers $gate]
}
set gate_step {}
set gate_buffers 0
for {set round 0} {$round < 3} {incr round} {
  lassign [register_latencies clk] clk_latencies clk_means
  set inserted 0
  foreach gate $gates {
    set registers [dict get $gate_registers $gate]
    set mean [mean_of $clk_latencies $registers]
    if {[llength $mean] == 0} {
      continue
    }
    set gap [expr {[dict get $clk_means slow] - [dict get $mean slow]}]
    if {[dict exists $gate_step $gate]} {
      lassign [dict get $gate_step $gate] last_gap last_count
      if {$last_count > 0 && $last_gap > $gap} {
        dict set gate_step $gate [list $gap 0 [expr {($last_gap - $gap) / $last_count}]]
      }
    }
    set step 18e-12
    if {[dict exists $gate_step $gate] && [llength [dict get $gate_step $gate]] == 3} {
      set step [lindex [dict get $gate_step $gate] 2]
    }
    set count [expr {int(floor(($gap + $step / 2) / $step))}]
    if {$round == 0} {
      set count [expr {max(0, $count - 1)}]
    }
    if {$gap < 12e-12 || $count <= 0} {
      dict set gate_step $gate [list $gap 0 $step]
      continue
    }
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list "[$gate getName]/CLK"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name "gate_clock_delay" -net_name "gate_clock_delay_net"
    }
    dict set gate_step $gate [list $gap $count]
    incr inserted $count
  }
  incr gate_buffers $inserted
  estimate_parasitics -placement
  if {$inserted == 0} {
    break
  }
}
lassign [register_latencies clk] clk_latencies clk_means
set spread {}
foreach corner {slow fast} {
  set values [lmap v [dict values $clk_latencies] {dict get $v $corner}]
  lappend spread [ps [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
utl::info FLW 960 "[llength $gates] clock gates, $gate_buffers delay buffers at their clock pins; clk spread [lindex $spread 0] ps at SS, [lindex $spread 1] at FF"

# Clock pins with slow edges
#
# Some gated nets reach registers spread over a whole lane, and the builder
# ends them on H-tree buffers of four registers each, whose wires are long:
# 186 clock pins were over 60 ps with the slow corner loaded in run r05,
# on 57 such nets. Registers of one net that lie within a 10 um square get
# a buffer of their own beside them. These buffers go in before the SRAMs
# are hung, because they move the registers' mean arrival: added after
# them in run r06, they left four SRAMs more than 120 ps ahead at SS.
proc slow_clock_pins {limit} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(SDF|DFF|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[get_property $pin slew_max] > $limit} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}
proc db_iterm {name} {
  return [sta::sta_to_db_pin [get_pins $name]]
}
set groups {}
foreach name [slow_clock_pins 45.0] {
  set iterm [db_iterm $name]
  lassign [[$iterm getInst] getLocation] x y
  set key [list [[$iterm getNet] getName] [expr {$x / (10 * $dbu)}] [expr {$y / (10 * $dbu)}]]
  dict lappend groups $key $name
}
set index 0
dict for {key pins} $groups {
  set sum_x 0
  set sum_y 0
  foreach name $pins {
    lassign [[[db_iterm $name] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
    -buffer_name "clock_pin_buffer_$index" -net_name "clock_pin_net_$index"
  incr index
}
estimate_parasitics -placement
utl::info FLW 969 "$index buffers for clock pins over 45 ps at SS; [llength [slow_clock_pins 60.0]] pins over 60 ps after them"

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
# The middle of the 80 to 120 ps window at SS. On the routed layout of run
# r07 the FF offset was 0.55 to 0.62 of the SS offset, so 100 ps at SS
# leaves the FF offset near 55 ps, clear of its 35 ps floor.
set ::sram_target 100e-12
set ::sram_window 12e-12

# Delay cells ahead of an SRAM's local clock buffer, one at a time, while
# the SRAM is more than the window early at SS and its FF offset stays above
# 45 ps. The BUFx12 keeps driving the 25 fF clock pin: a BUFx2 there instead
# made the edge 70 ps later at SS in a trial on run r08's tree.
proc delay_sram {sram_name near} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sram [$block findInst $sram_name]
  set arrival [pin_arrival $sram_name/clk clk]
  set delays 0
  while {$delays < 6} {
    set ahead_slow [expr {[dict get $near slow] - [dict get $arrival slow]}]
    set ahead_fast [expr {[dict get $near fast] - [dict get $arrival fast]}]
    if {$ahead_slow <= $::sram_target + $::sram_window || $ahead_fast < 45e-12} {
      break
    }
    set local [[[[$sram findITerm clk] getNet] getFirstOutput] getInst]
    lassign [$local getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list "[$local getName]/A"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay_net
    estimate_parasitics -placement
    set arrival [pin_arrival $sram_name/clk clk]
    incr delays
  }
  return $delays
}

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
  set target [expr {([dict get $near slow] - $::sram_target) * 1e12}]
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
  for {set trial 0} {$trial < 6} {incr trial} {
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
    if {abs($ahead - $::sram_target) < $best_error} {
      set best_error [expr {abs($ahead - $::sram_target)}]
      set best $source_net
    }
    if {abs($ahead - $::sram_target) <= $::sram_window} {
      break
    }
    [$local findITerm A] disconnect
  }
  if {[[$local findITerm A] getNet] eq "NULL"} {
    [$local findITerm A] connect $best
    estimate_parasitics -placement
  }
  lappend used_sources [[$best getFirstOutput] getInst]

  # No tree buffer lies late enough for some SRAMs (two of pair 2 were
  # 140 ps ahead in run r05): delay cells behind the local buffer take up
  # the rest.
  set delays [delay_sram $sram_name $near]
  set arrival [pin_arrival $sram_name/clk clk]
  if {$delays > 0} {
    utl::info FLW 968 "$sram_name: $delays delay buffers behind its local buffer"
  }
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
# Buffers at its root bring its mean to the mean of the clk registers that
# talk to it, so the crossing stays balanced and hold repair only covers
# the 38 ps of inter-clock uncertainty. In run r06 the root was brought to
# the mean of all clk registers instead, and the pass_ctrl status registers
# that feed the AXI read data sat 100 ps earlier on their own branch: hold
# repair covered that with buffers, and sign-off still read -3.8 ps at SS.
set delay_cell BUFx2_ASAP7_75t_L
set root [[$block findBTerm axi_clk] getNet]
set first_load [lindex [$root getITerms] 0]
lassign [[$first_load getInst] getLocation] x y
set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
lassign [register_latencies clk] clk_latencies all_clk_means
lassign [register_latencies axi_clk] axi_latencies axi_means
set crossing [crossing_registers [dict keys $axi_latencies]]
set clk_means [mean_of $clk_latencies $crossing]
if {[llength $clk_means] == 0} {
  utl::error FLW 971 "no clk register talks to the axi_clk registers"
}
utl::info FLW 972 [format "%d clk registers talk to axi_clk, mean %s ps at SS against %s for all clk registers" \
  [llength $crossing] [ps [dict get $clk_means slow]] [ps [dict get $all_clk_means slow]]]
set gap [expr {[dict get $clk_means slow] - [dict get $axi_means slow]}]

# One buffer gives the step, then the rest go in at once, and the last
# ones are added one at a time.
proc delay_axi_root {count} {
  upvar root root delay_cell delay_cell location location added added
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_cell -net [$root getName] -location $location \
      -buffer_name axi_clk_delay -net_name axi_clk_delay_net
    incr added
  }
  estimate_parasitics -placement
}
set added 0
if {$gap > 10e-12} {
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
}
utl::info FLW 965 [format "axi_clk root delayed by %d buffers, mean %s ps against clk %s ps at SS, %s against %s at FF" \
  $added [ps [dict get $axi_means slow]] [ps [dict get $clk_means slow]] \
  [ps [dict get $axi_means fast]] [ps [dict get $clk_means fast]]]

# Port registers near the mean arrival
#
# Port budgets count from the mean arrival, so a port register far from it
# eats into the outside budget: in run r05, 28 were more than 30 ps off at
# SS. A late one moves up to the net that feeds its leaf buffer, an early
# one gets a buffer at its clock pin, and either change stays only if it
# brings the register nearer the mean at both corners. A move also stays
# only if the clock pin's slew stays under 45 ps at SS or no worse than
# before: in run r06 two moved registers hung on a trunk net and had 87 ps
# at TT against the 60 ps limit.
# All changes go in at once and are judged on one estimate, since each
# estimate of the whole block takes about 10 s.
proc off_mean {reg means} {
  set arrival [pin_arrival $reg/CLK clk]
  return [expr {max(abs([dict get $arrival slow] - [dict get $means slow]), \
                    abs([dict get $arrival fast] - [dict get $means fast]))}]
}
lassign [register_latencies clk] clk_latencies clk_means
set changes {}
set index 0
foreach reg [port_registers] {
  if {![dict exists $clk_latencies $reg]} {
    continue
  }
  set worst [off_mean $reg $clk_means]
  if {$worst <= 20e-12} {
    continue
  }
  set pin [db_iterm $reg/CLK]
  set leaf [$pin getNet]
  set arrival [pin_arrival $reg/CLK clk]
  if {[dict get $arrival slow] > [dict get $clk_means slow]} {
    set driver [lindex [lmap t [$leaf getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set slew [get_property [get_pins $reg/CLK] slew_max]
    $pin disconnect
    $pin connect [[[$driver getInst] findITerm A] getNet]
    lappend changes [list $reg $worst moved $leaf $slew]
  } else {
    set name "port_clock_delay_$index"
    incr index
    lassign [[$pin getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $reg/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name "${name}_net"
    lappend changes [list $reg $worst delayed $leaf 0]
  }
}
estimate_parasitics -placement
set moved 0
set delayed 0
set undone 0
foreach change $changes {
  lassign $change reg worst kind leaf slew
  set slew_kept [expr {$kind ne "moved" || [get_property [get_pins $reg/CLK] slew_max] <= max(45.0, $slew)}]
  if {[off_mean $reg $clk_means] < $worst && $slew_kept} {
    incr $kind
    continue
  }
  set pin [db_iterm $reg/CLK]
  if {$kind eq "delayed"} {
    set buffer_net [$pin getNet]
    set buffer_inst [[$buffer_net getFirstOutput] getInst]
    $pin disconnect
    $pin connect $leaf
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $buffer_net
  } else {
    $pin disconnect
    $pin connect $leaf
  }
  incr undone
}
estimate_parasitics -placement
utl::info FLW 970 "port registers: $moved moved up the tree, $delayed delayed, $undone changes undone"

# Scan chains in tree order
source $::env(LDPC_FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

# Constraints against the built tree
#
# SDC_FILE is erased by this stage, so the flow SDC comes under its own
# name. Port delays now count from the registers' mean arrival.
source $::env(LDPC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $::env(REPORTS_DIR)/4_clock_pre_repair.rpt

# Repair at both corners
#
# One call visits each hold endpoint once; in run r05 it stopped at -70 ps,
# on the SI pins of copy registers. A second pass mended them in run r06
# (+12.6 ps at FF), so further passes run while they gain.
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose
for {set pass 0} {$pass < 3} {incr pass} {
  set before [worst_slack -min]
  if {$before >= $::env(HOLD_SLACK_MARGIN)} {
    break
  }
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  if {[worst_slack -min] <= $before + 1.0} {
    break
  }
}
# What the passes leave gets buffers of its own
if {[worst_slack -min] < 0} {
  source $::env(LDPC_FLOW_DIR)/hold_fix.tcl
  hold_fix $::env(HOLD_SLACK_MARGIN)
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

clock_report $::env(REPORTS_DIR)/4_clock.rpt

# SRAM offsets once repair and legalization are done
#
# The registers around an SRAM move later between its hang-up and the end
# of this step (pair 2 by 26 ps at SS in run r08), so SRAMs that are then
# more than the window early get delay cells too, and hold is repaired again.
lassign [register_latencies clk] clk_latencies clk_means
set late_delays 0
foreach sram_name [dict keys $sram_neighbour_means] {
  set near [mean_of $clk_latencies [sram_neighbours $sram_name]]
  dict set sram_neighbour_means $sram_name $near
  incr late_delays [delay_sram $sram_name $near]
}
if {$late_delays > 0} {
  utl::info FLW 974 "$late_delays delay buffers behind SRAM clock buffers after repair"
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
lassign [register_latencies clk] clk_latencies clk_means
foreach sram_name [dict keys $sram_neighbour_means] {
  set near [mean_of $clk_latencies [sram_neighbours $sram_name]]
  set arrival [pin_arrival $sram_name/clk clk]
  utl::info FLW 973 [format "%s %s ps ahead at SS, %s ps at FF after repair" $sram_name \
    [ps [expr {[dict get $near slow] - [dict get $arrival slow]}]] \
    [ps [expr {[dict get $near fast] - [dict get $arrival fast]}]]]
}
foreach corner {slow fast} {
  utl::info FLW 966 [format "after repair at %s: setup WNS %.1f TNS %.1f, hold WNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}

# The clock rule
#
# The builder gives the tree's nets a non-default rule of double spacing on
# every layer. No route keeps it on M1 and M2, at the clock pins' short
# access shapes beside the rails: the first route of run r11 left 1,010 such
# shapes standing as markers, and release 1.0's hold ECO lowered the rule on
# M1 and M2 for its own route only, so that its wires could come to plain
# spacing beside a clock wire that the first route had held to double. The
# rule is set here, once, to what every route keeps: the layer's own
# spacing on M1 and M2, and double from M3 up, where the tree runs. The
# first route and the ECO's route judge this one rule, and the project's
# clock spacing check measures it on the final layout.
set tech [ord::get_db_tech]
set rules [$block getNonDefaultRules]
if {[llength $rules] == 0} {
  utl::error FLW 978 "the tree has no non-default clock rule"
}
set lowered 0
foreach rule $rules {
  set kept {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    if {[$layer getName] in {M1 M2}} {
      if {[$layer_rule getSpacing] > [$layer getSpacing]} {
        $layer_rule setSpacing [$layer getSpacing]
        incr lowered
      }
    }
    lappend kept [format "%s %.3f" [$layer getName] [expr {[$layer_rule getSpacing] / double($dbu)}]]
  }
  utl::info FLW 979 "clock rule [$rule getName]: spacing [join $kept {, }] um"
}
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
utl::info FLW 980 "clock rule: $lowered M1 and M2 spacings set to the layer's own; $ruled nets carry a rule"
