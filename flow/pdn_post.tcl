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

# VDD centres of the M8/M9 mesh on multiples of 10 um, VSS 5 um beyond
set dbu [$block getDbUnitsPerMicron]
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
