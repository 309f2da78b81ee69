# Macro placement (MACRO_PLACEMENT_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The macros' M4 pins sit on the 48 nm M4 track grid only when the macro
# origin is a multiple of 48 nm in y, counted from the die origin.
set m4_pitch [expr {round(0.048 * $dbu)}]

# Lane channel
#
# Each lane sits between the two macros of its pair. Its cells come to
# 535 um2 at synthesis (run r07), about 700 um2 once the tree, repair and
# hold buffers are in, and at 40% density over the macros' 84 um height
# that takes 20.8 um. The wires need less: of the 411 used pins on each
# macro edge (0.144 um apart on M4), the 200 read bits lie below y = 37 um
# and the 200 write bits above 39.7 um, so about 400 of the lane's nets
# cross the channel's middle. M5 at 48 nm, a third of M3 and the free two
# thirds of M7 give about 35 vertical tracks a micron, 11.4 um for those.
# The area term decides: 21.6 um (400 sites).
set channel_width [expr {round(21.6 * $dbu)}]
set ingress_channel [expr {round(21.6 * $dbu)}]

proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

proc place_one {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 901 [format "%-55s %-4s %8.3f %8.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Find the macros by master name
set pairs [dict create]
set buffers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_256x256"} {
    if {![regexp {gen_pair\\?\[(\d+)\\?\].*u_ram(\d+)} $name -> pair side]} {
      utl::error FLW 902 "cannot parse pair and side from $name"
    }
    dict set pairs $pair $side $inst
  } elseif {$master eq "fakeram_256x128"} {
    if {![regexp {u_sr_ingress.*u_buffer(\d+)} $name -> index]} {
      utl::error FLW 903 "cannot parse buffer index from $name"
    }
    dict set buffers $index $inst
  }
}
if {[dict size $pairs] != 4 || [dict size $buffers] != 2} {
  utl::error FLW 904 "expected 4 pairs and 2 ingress buffers, found [dict size $pairs] and [dict size $buffers]"
}

# Vector pair tiles
#
# Pairs 0 and 1 take the west corners, 2 and 3 the east ones. Ingress enters
# from the west and egress leaves to the east; every lane talks to the check
# store in the middle, so no pair is favoured beyond that.
set big_master [[dict get $pairs 0 0] getMaster]
set big_width [$big_master getWidth]
set big_height [$big_master getHeight]
set tile_width [expr {2 * $big_width + $channel_width}]

set north_y [snap_down [expr {$core_y1 - $big_height}] 0 $m4_pitch]
set south_y [snap_up $core_y0 0 $m4_pitch]
set west_x [snap_up $core_x0 $core_x0 $site_width]
set east_x [snap_down [expr {$core_x1 - $tile_width}] $core_x0 $site_width]

set tile_origin [dict create \
  0 [list $west_x $south_y] \
  1 [list $west_x $north_y] \
  2 [list $east_x $north_y] \
  3 [list $east_x $south_y]]

# The left macro is mirrored so that both pin edges face the lanes' channel.
dict for {pair sides} $pairs {
  lassign [dict get $tile_origin $pair] x y
  place_one [dict get $sides 0] $x $y MY
  set right_x [snap_down [expr {$x + $tile_width - $big_width}] $core_x0 $site_width]
  place_one [dict get $sides 1] $right_x $y R0
}

# Soft-read buffers face each other at the south of the centre column
set small_width [[[dict get $buffers 0] getMaster] getWidth]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set left_x [snap_down [expr {$centre_x - $ingress_channel / 2 - $small_width}] $core_x0 $site_width]
set right_x [snap_up [expr {$centre_x + $ingress_channel / 2}] $core_x0 $site_width]
place_one [dict get $buffers 0] $left_x $south_y MY
place_one [dict get $buffers 1] $right_x $south_y R0
