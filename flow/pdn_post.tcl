# Grid checks and reserved M7 tracks (POST_PDN_TCL)

# Supply straps on M7 on free tracks

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set grid_x [[$block findTrackGrid $m7] getGridX]
set first [lindex $grid_x 0]
set pitch [expr {[lindex $grid_x 1] - $first}]
set straps 0
set misplaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      incr straps
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set offset [expr {$centre - $first}]
      if {$offset % $pitch != 0 || ($offset / $pitch) % 3 == 0 || [$box getDX] != [$m7 getWidth]} {
        incr misplaced
      }
    }
  }
}
utl::info FLW 941 "$straps M7 supply straps, $misplaced off the free tracks"
if {$straps == 0 || $misplaced > 0} {
  utl::error FLW 942 "M7 supply straps must be minimum width on free tracks"
}

# M7 strap ends inside an M8 strap
#
# pdngen trims a strap after its last connection. Each VDD riser's last one
# is the M8 strap nearest the north core edge, and the strap is cut at that
# strap's edge, while the V7 array runs to 4 nm short of it. The deck wants
# 11 nm of M7 beyond a V7 on two opposite sides (V7.M7.EN.1), and an M7 strap
# is as wide as the cut, so such an end is taken 16 nm past the M8 strap.
set dbu [$block getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]
set reach [expr {round(0.016 * $dbu)}]
set extended 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m8_spans {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        lappend m8_spans [list [$box yMin] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    set ends {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      set y0 [$box yMin]
      set y1 [$box yMax]
      foreach span $m8_spans {
        lassign $span low high
        if {$y1 > $low && $y1 <= $high} {
          set y1 [expr {$high + $reach}]
        }
        if {$y0 >= $low && $y0 < $high} {
          set y0 [expr {$low - $reach}]
        }
      }
      if {$y0 != [$box yMin] || $y1 != [$box yMax]} {
        lappend ends [list $box $y0 $y1]
      }
    }
    foreach end $ends {
      lassign $end box y0 y1
      set x0 [$box xMin]
      set x1 [$box xMax]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 $type
      incr extended
    }
  }
}
utl::info FLW 944 "$extended M7 strap ends taken past their M8 strap"

# VDD centres of the M8/M9 mesh on multiples of 10 um, VSS 5 um beyond
set off_grid 0
foreach net_name {VDD VSS} shift {0 5} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {$layer eq "M8"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      if {($centre - $shift * $dbu) % (10 * $dbu) != 0} {
        incr off_grid
      }
    }
  }
}
if {$off_grid > 0} {
  utl::error FLW 943 "$off_grid M8/M9 straps are off the 10 um mesh grid"
}

# Reserved M7 tracks
#
# Every third M7 track belongs to buses that cross the block overhead. An
# obstruction on each keeps our own M7 wires, supply straps included, on the
# other two. They are made after the grid, because pdngen drops a strap
# that runs beside an obstruction even at legal spacing.
set grid [$block findTrackGrid $m7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
set index 0
foreach x [$grid getGridX] {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  incr index
}
utl::info FLW 905 "reserved $reserved of $index M7 tracks"
