# Power grid (PDN_TCL)

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Cell rails and M5/M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 risers
#
# Minimum-width pairs on two neighbouring free tracks, every 56 tracks, so
# that they never touch the reserved third. A stripe's offset gives the
# centre of its first strap, measured from the core edge.
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set m7_first {}
set index 0
foreach x [$m7_grid getGridX] {
  set x [expr {$x / double($dbu)}]
  if {$index % 3 == 1 && $x > $core_x0 + 1.0} {
    set m7_first $x
    break
  }
  incr index
}
set m7_offset [expr {$m7_first - $core_x0}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 10.752 -offset $m7_offset \
  -starts_with GROUND

# M8/M9 mesh
#
# Straps of each rail every 10 um, VSS 5 um after VDD, so that VDD centres lie
# on multiples of 10 um of the die and VSS centres 5 um beyond. Bumps on a
# 50 um grid, VSS offset by 25 um in both axes, then each land on a strap of
# their own net.
set mesh_width 1.6
set mesh_x_offset [expr {ceil(($core_x0 + 1.0) / 10.0) * 10.0 - $core_x0}]
set mesh_y_offset [expr {ceil(($core_y0 + 1.0) / 10.0) * 10.0 - $core_y0}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {5.0 - $mesh_width}] -pitch 10.0 \
  -offset $mesh_y_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {5.0 - $mesh_width}] -pitch 10.0 \
  -offset $mesh_x_offset -starts_with POWER

# Vias
#
# The default via arrays above M6 break the deck's cut spacing, so M6-M7 and
# M8-M9 get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
#
# M5 straps across the horizontal M4 supply pins of each SRAM
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x128} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
