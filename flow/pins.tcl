# Pin edges (PRE_IO_PLACEMENT_TCL)
#
# West and east pins stay in the band between the north and south tiles,
# since M4 is blocked over the macros. North and south pins are on M5, which
# runs over the macros, so they take the whole centre column.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile_width 94.5
set tile_height 84.0
set margin 3.0

set band_low [expr {[$core yMin] / double($dbu) + $tile_height + $margin}]
set band_high [expr {[$core yMax] / double($dbu) - $tile_height - $margin}]
set column_low [expr {[$core xMin] / double($dbu) + $tile_width + $margin}]
set column_high [expr {[$core xMax] / double($dbu) - $tile_width - $margin}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 911 "no port matches $patterns"
  }
  return $names
}

set west [ports_matching {sr_*}]
set east [ports_matching {dec_*}]
set north [ports_matching {s_axi_* axi_clk axi_rst_n}]
set south [ports_matching {clk rst_n scan_*}]

set placed [expr {[llength $west] + [llength $east] + [llength $north] + [llength $south]}]
set total 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr total
  }
}
if {$placed != $total} {
  utl::error FLW 912 "$placed of $total ports have an edge"
}

set_io_pin_constraint -pin_names $west -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $east -region right:$band_low-$band_high
set_io_pin_constraint -pin_names $north -region top:$column_low-$column_high
set_io_pin_constraint -pin_names $south -region bottom:$column_low-$column_high
