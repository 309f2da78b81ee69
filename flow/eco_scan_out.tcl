# Scan-out port drive ECO on the signed-off database: ECO_IN in, ECO_OUT out
#
# Each scan_out net gets a BUFx2 in the core row nearest its pin, and BUFx2
# repeaters along its existing route from the last flop's buffer, in equal
# parts, so that no two neighbours on the net (driver, repeaters, pin
# buffer) lie more than ECO_SCAN_SPACING um apart. Only fill under a new
# cell comes out, and every start cell is locked around legalization. The
# changed nets are routed incrementally, keeping the clock rule that the
# tree step set, and fill goes back in after the route.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_IN)

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]
set spacing [expr {round($::env(ECO_SCAN_SPACING) * $microns)}]
set core [$block getCoreArea]

proc um {value} {
  return [format %.2f [expr {$value / double($::microns)}]]
}

# Route of a two-pin net as a polyline
#
# The wire is decoded into axis-parallel segments, split where another
# segment ends on them, and the shortest way through them runs from the
# node nearest the driver's pin to the node nearest the port's pin.
proc route_polyline {net from_box to_box} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 960 "[$net getName] has no route"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set junctions {}
  set segments {}
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} {
      break
    }
    switch -- $opcode {
      0 {
        set previous ""
      }
      1 - 2 - 3 {
        set junction [$decoder getJunctionValue]
        if {![dict exists $junctions $junction]} {
          utl::error FLW 961 "[$net getName]: junction $junction before its point"
        }
        set previous [dict get $junctions $junction]
      }
      4 - 5 {
        if {$opcode == 4} {
          set point [lrange [$decoder getPoint] 0 1]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        if {$previous ne "" && $previous ne $point} {
          lappend segments [list {*}$previous {*}$point]
        }
        set previous $point
        dict set junctions [$decoder getJunctionId] $point
      }
    }
  }

  # Nodes, with every segment split at the nodes inside it
  set nodes {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    dict set nodes [list $x1 $y1] {}
    dict set nodes [list $x2 $y2] {}
  }
  set edges {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set inside {}
    foreach node [dict keys $nodes] {
      lassign $node x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend inside [list [expr {abs($x - $x1) + abs($y - $y1)}] $node]
      }
    }
    set inside [lsort -integer -index 0 $inside]
    for {set i 1} {$i < [llength $inside]} {incr i} {
      set a [lindex $inside [expr {$i - 1}] 1]
      set b [lindex $inside $i 1]
      set length [expr {[lindex $inside $i 0] - [lindex $inside [expr {$i - 1}] 0]}]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }

  set ends {}
  foreach box [list $from_box $to_box] {
    lassign $box bx1 by1 bx2 by2
    set cx [expr {($bx1 + $bx2) / 2}]
    set cy [expr {($by1 + $by2) / 2}]
    set best ""
    foreach node [dict keys $nodes] {
      lassign $node x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $node]
      }
    }
    if {$best eq "" || [lindex $best 0] > 2 * $::microns} {
      utl::error FLW 962 "[$net getName]: no route node within 2 um of a pin"
    }
    lappend ends [lindex $best 1]
  }
  lassign $ends start finish

  # Dijkstra over a few hundred nodes
  set distance [dict create $start 0]
  set parent {}
  set open [list $start]
  set done {}
  while {[llength $open]} {
    set current ""
    foreach node $open {
      if {$current eq "" || [dict get $distance $node] < [dict get $distance $current]} {
        set current $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $current]
    dict set done $current 1
    if {$current eq $finish} {
      break
    }
    if {![dict exists $edges $current]} {
      continue
    }
    foreach edge [dict get $edges $current] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set through [expr {[dict get $distance $current] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set parent $next $current
      }
    }
  }
  if {![dict exists $done $finish]} {
    utl::error FLW 963 "[$net getName]: the route does not join its driver to its pin"
  }
  set polyline [list $finish]
  set node $finish
  while {$node ne $start} {
    set node [dict get $parent $node]
    set polyline [linsert $polyline 0 $node]
  }
  return $polyline
}

proc polyline_length {polyline} {
  set length 0
  for {set i 1} {$i < [llength $polyline]} {incr i} {
    lassign [lindex $polyline [expr {$i - 1}]] x1 y1
    lassign [lindex $polyline $i] x2 y2
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}

proc point_along {polyline target} {
  set walked 0
  for {set i 1} {$i < [llength $polyline]} {incr i} {
    lassign [lindex $polyline [expr {$i - 1}]] x1 y1
    lassign [lindex $polyline $i] x2 y2
    set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$walked + $step >= $target} {
      set share [expr {$step ? double($target - $walked) / $step : 0.0}]
      return [list [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}]]
    }
    incr walked $step
  }
  return [lindex $polyline end]
}

# Fill cells by row, sorted by x
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [$row getOrient]
}
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach y [dict keys $fill] {
  dict set fill $y [lsort -integer -index 0 [dict get $fill $y]]
}

# Free sites nearest a point
#
# Free sites are runs of abutting fill cells in FILL, a copy of the fill
# table, so that a plan can be tried before it is kept. A cell goes on the
# site grid of its row, and only the fill that it covers is taken out.
proc find_site {fill x y} {
  set site [[[lindex [$::block getRows] 0] getSite] getWidth]
  set x [expr {max([$::core xMin], min([$::core xMax] - $::buffer_width, $x - $::buffer_width / 2))}]
  set y [expr {max([$::core yMin], min([$::core yMax] - $::buffer_height, $y - $::buffer_height / 2))}]
  set best ""
  foreach row_y [dict keys $fill] {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 40 * $::microns} {
      continue
    }
    set run_start ""
    set run_end ""
    foreach cell [concat [dict get $fill $row_y] {{-1 -1 {}}}] {
      lassign $cell cell_start cell_end
      if {$run_end ne "" && $cell_start == $run_end} {
        set run_end $cell_end
        continue
      }
      if {$run_end ne "" && $run_end - $run_start >= $::buffer_width} {
        set left [expr {max($run_start, min($run_end - $::buffer_width, $x))}]
        set left [expr {$run_start + (($left - $run_start) / $site) * $site}]
        set cost [expr {abs($left - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $left $row_y]
        }
      }
      set run_start $cell_start
      set run_end $cell_end
    }
  }
  if {$best eq ""} {
    utl::error FLW 964 "no free sites within 40 um of ([um $x], [um $y])"
  }
  return [lrange $best 1 2]
}

# The fill under a site, and the table without it
proc take_site {fill left row_y} {
  set kept {}
  set covered {}
  foreach cell [dict get $fill $row_y] {
    lassign $cell cell_start cell_end inst
    if {$cell_end > $left && $cell_start < $left + $::buffer_width} {
      lappend covered $inst
    } else {
      lappend kept $cell
    }
  }
  dict set fill $row_y $kept
  return [list $fill $covered]
}

# Sites for the repeaters and pin buffer of a route cut into SEGMENTS parts,
# and the largest distance between neighbours from the driver's pin on
proc plan_sites {polyline length segments driver_x driver_y} {
  set points {}
  for {set i 1} {$i < $segments} {incr i} {
    lappend points [point_along $polyline [expr {$length * $i / $segments}]]
  }
  lappend points [lindex $polyline end]
  set fill $::fill
  set sites {}
  set widest 0
  lassign [list $driver_x $driver_y] last_x last_y
  foreach point $points {
    set site [find_site $fill {*}$point]
    set fill [lindex [take_site $fill {*}$site] 0]
    lappend sites $site
    lassign $site left row_y
    set x [expr {$left + $::buffer_width / 2}]
    set y [expr {$row_y + $::buffer_height / 2}]
    set widest [expr {max($widest, abs($x - $last_x) + abs($y - $last_y))}]
    lassign [list $x $y] last_x last_y
  }
  return [list $sites $widest]
}

set removed_fill 0
proc place_buffer {name left row_y} {
  lassign [take_site $::fill $left $row_y] ::fill covered
  foreach inst $covered {
    odb::dbInst_destroy $inst
    incr ::removed_fill
  }
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setOrient [dict get $::rows $row_y]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  return $inst
}

# Plan and netlist, chain by chain
global_route -start_incremental
set new_cells {}
set changed_nets {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength [$port_net getITerms]] != 1 || [llength $drivers] != 1} {
    utl::error FLW 965 "[$port_net getName] must join one driver to scan_out\[$chain\]"
  }
  set driver [lindex $drivers 0]
  set driver_box [$driver getBBox]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set polyline [route_polyline $port_net \
                  [list [$driver_box xMin] [$driver_box yMin] [$driver_box xMax] [$driver_box yMax]] \
                  [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]
  set length [polyline_length $polyline]

  # Equal parts of the route, one more until the sites keep every
  # neighbour within the spacing. A site can lie well off its point where
  # macros leave no row by the route (95.6 um between two repeaters of
  # scan_out[8] along the south edge in an 80 um cut).
  lassign [list [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}] \
            [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]] driver_x driver_y
  set segments [expr {max(1, int(ceil(double($length) / $spacing)))}]
  while {1} {
    lassign [plan_sites $polyline $length $segments $driver_x $driver_y] sites widest
    if {$widest <= $spacing} {
      break
    }
    incr segments
    if {$segments > 16} {
      utl::error FLW 970 "scan_out\[$chain\]: no plan keeps its buffers within [um $spacing] um of each other"
    }
  }

  set cells {}
  foreach site $sites {
    set index [llength $cells]
    set name [expr {$index == [llength $sites] - 1 ? "scan_out_pin_buffer_$chain" : "scan_out_repeater_${chain}_$index"}]
    lappend cells [place_buffer $name {*}$site]
  }
  set located {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    lappend located "[$cell getName] ([um $x], [um $y])"
  }
  utl::info FLW 966 [format "scan_out\[%d\]: %s um of route from %s, %d segments, %s um at most between neighbours: %s" \
    $chain [um $length] [[$driver getInst] getName] $segments [um $widest] [join $located ", "]]

  # The port keeps its net, and the driver gets the first segment
  odb::dbWire_destroy [$port_net getWire]
  lappend changed_nets $port_net
  set previous [odb::dbNet_create $block "scan_out_${chain}_segment_0"]
  $driver disconnect
  $driver connect $previous
  lappend changed_nets $previous
  set index 0
  foreach cell $cells {
    incr index
    [$cell findITerm A] connect $previous
    if {$index == [llength $cells]} {
      [$cell findITerm Y] connect $port_net
    } else {
      set previous [odb::dbNet_create $block "scan_out_${chain}_segment_$index"]
      [$cell findITerm Y] connect $previous
      lappend changed_nets $previous
    }
  }
  lappend new_cells {*}$cells
}
utl::info FLW 967 "[llength $new_cells] buffers placed, $removed_fill fill cells removed under them, [llength $changed_nets] nets to route"

# Legalization with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before {}
foreach cell $new_cells {
  lappend before [$cell getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach cell $new_cells location $before {
  if {[$cell getLocation] ne $location} {
    incr moved
  }
}
utl::info FLW 968 "legalization moved $moved of [llength $new_cells] new buffers"
global_connect

# Incremental route
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_scan_out_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 969 "unrouted nets after the scan-out ECO"
}

# Fill again where the new cells left gaps
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $::env(ECO_OUT)
