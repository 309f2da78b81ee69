# Scan chain stitching by location (POST_GLOBAL_PLACE_TCL)
#
# Sixteen chains run from scan_in[k] to scan_out[k]. Flops of clk come first
# in the order and flops of axi_clk last, so a chain changes clock at most
# once, and there through a lockup latch. SDFH has only QN, so each stage
# inverts.

set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]
set chain_count 16
set flavour L
set lockup_master [$::scan_db findMaster DLLx1_ASAP7_75t_$flavour]
set buffer_master [$::scan_db findMaster BUFx2_ASAP7_75t_$flavour]
set leaf_master [$::scan_db findMaster BUFx4f_ASAP7_75t_$flavour]
set trunk_master [$::scan_db findMaster BUFx12f_ASAP7_75t_$flavour]

# Clock of each flop, found by tracing its clock pin back through buffers,
# inverters and clock gates to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      return ""
    }
    set input_name [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$inst findITerm $input_name] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "no port $name"
  }
  return [$bterm getNet]
}

# Removes the ties and buffers left driving nothing once a port is rewired
proc sweep_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
    set upstream "NULL"
    set input [$inst findITerm A]
    if {$input ne "NULL"} {
      set upstream [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::scan_block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create $::scan_block $name]
}

# Collect the scan flops by clock
set flops [dict create clk {} axi_clk {}]
set roots [dict create]
foreach inst [$::scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root $clock_net]
  }
  set root [dict get $roots $clock_net]
  if {![dict exists $flops $root]} {
    utl::error FLW 932 "[$inst getName] is clocked from '$root', neither clk nor axi_clk"
  }
  dict lappend flops $root $inst
}

# Order each clock's flops along a serpentine of horizontal bands
set die [$::scan_block getDieArea]
set band_count 16
set band_height [expr {([$die yMax] - [$die yMin]) / $band_count + 1}]
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
set core_order [serpentine [dict get $flops clk] $band_height]
set axi_order [serpentine [dict get $flops axi_clk] $band_height]
set order [concat $core_order $axi_order]
set total [llength $order]
set core_total [llength $core_order]
if {$total < $chain_count} {
  utl::error FLW 933 "only $total scan flops"
}

# Chain boundaries
#
# A chain must not end on a synchronizer's first stage, so such a flop moves
# to the next chain.
set bounds {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set cut [expr {($total * $chain) / $chain_count}]
  while {[regexp {sync.*(stage1|meta|_q1)} [[lindex $order [expr {$cut - 1}]] getName]]} {
    incr cut -1
  }
  lappend bounds $cut
}
lappend bounds $total

set scan_enable [port_net scan_en]
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [lindex $bounds $chain]
  set last [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]
  lappend lengths [expr {$last - $first + 1}]

  # Every port has a buffer at its pin. Hold repair put one on most scan
  # inputs by chance, and three met their first flop without one (run r07).
  set in_bterm [$::scan_block findBTerm "scan_in\[$chain\]"]
  lassign [$in_bterm getFirstPinLocation] placed x y
  if {!$placed} {
    lassign [[lindex $order $first] getLocation] x y
  }
  set in_buffer [new_cell $buffer_master "scan_in_buffer_$chain" $x $y]
  [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  set previous [new_net "scan_in_${chain}_buffered"]
  [$in_buffer findITerm Y] connect $previous
  for {set position $first} {$position <= $last} {incr position} {
    set inst [lindex $order $position]

    # Lockup latch where the chain passes from clk to axi_clk
    if {$position == $core_total && $position > $first} {
      set source [lindex $order [expr {$position - 1}]]
      lassign [$source getLocation] x y
      set latch [new_cell $lockup_master "scan_lockup_$chain" $x $y]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      set previous [new_net "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      incr lockups
    }

    [$inst findITerm SI] connect $previous
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set qn [new_net "scan_chain_${chain}_$position"]
      [$inst findITerm QN] connect $qn
    }
    set previous $qn
  }

  # scan_out[k] loses its tie and is driven from the chain's last flop
  set bterm [$::scan_block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  set out_net [new_net "scan_out_${chain}_port"]
  $bterm connect $out_net
  sweep_dangling $old_net
  lassign [[lindex $order $last] getLocation] x y
  set buffer [new_cell $buffer_master "scan_out_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
}

# Scan enable tree
#
# repair_design strings the 9,000 enables on one chain of buffers, 1.5 ns
# long. Each chain gets a trunk buffer instead, and every 24 consecutive
# flops, which lie close together in the order, a leaf buffer.
set group_size 24
proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
set leaves 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [lindex $bounds $chain] [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]]
  set trunk [new_cell $trunk_master "scan_enable_trunk_$chain" {*}[centre $members]]
  [$trunk findITerm A] connect $scan_enable
  set trunk_net [new_net "scan_enable_trunk_${chain}_y"]
  [$trunk findITerm Y] connect $trunk_net
  for {set first 0} {$first < [llength $members]} {incr first $group_size} {
    set group [lrange $members $first [expr {$first + $group_size - 1}]]
    set leaf [new_cell $leaf_master "scan_enable_leaf_${chain}_$first" {*}[centre $group]]
    [$leaf findITerm A] connect $trunk_net
    set leaf_net [new_net "scan_enable_leaf_${chain}_${first}_y"]
    [$leaf findITerm Y] connect $leaf_net
    foreach inst $group {
      [$inst findITerm SE] connect $leaf_net
    }
    incr leaves
  }
}

utl::info FLW 934 "stitched $total flops ($core_total on clk) into $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches, $leaves enable leaves"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 4} {
  utl::error FLW 935 "chains are unbalanced: $lengths"
}

global_connect
