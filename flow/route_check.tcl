# Routed wires against the layer rules: ROUTE_ODB in
#
# Fails when a signal or clock wire lies above M7 or on a reserved M7 track,
# or when the database has no routed wire at all.

read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set top_level [$m7 getRoutingLevel]

# Reserved tracks, from their obstructions
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend reserved [list [$box xMin] [$box xMax]]
  }
}
set reserved [lsort -integer -index 0 $reserved]
proc on_reserved {x_min x_max} {
  set low 0
  set high [expr {[llength $::reserved] - 1}]
  while {$low <= $high} {
    set middle [expr {($low + $high) / 2}]
    lassign [lindex $::reserved $middle] r_min r_max
    if {$x_max <= $r_min} {
      set high [expr {$middle - 1}]
    } elseif {$x_min >= $r_max} {
      set low [expr {$middle + 1}]
    } else {
      return 1
    }
  }
  return 0
}

set lengths {}
set above 0
set on_track 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  # The Tcl binding has no shape iterator; the path iterator serves.
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      dict incr lengths [$layer getName] [expr {max([$shape getDX], [$shape getDY])}]
      if {[$layer getRoutingLevel] > $top_level} {
        incr above
      } elseif {$layer eq $m7 && [on_reserved [$shape xMin] [$shape xMax]]} {
        incr on_track
      }
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
dict for {layer length} $lengths {
  puts [format "route_check: %-3s %10.0f um" $layer [expr {$length / double($dbu)}]]
}
puts "route_check: $routed routed nets, [llength $reserved] reserved M7 tracks, $above wires above M7, $on_track M7 wires on a reserved track"
if {$routed == 0 || [llength $reserved] == 0 || $above > 0 || $on_track > 0} {
  puts "route_check: FAIL"
  exit 1
}
puts "route_check: PASS"
