# Layout picture of one stage: IMAGE_ODB in, IMAGE_PNG out
read_db $::env(IMAGE_ODB)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
if {![info exists ::env(IMAGE_POWER)]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
if {[info exists ::env(IMAGE_LAYERS)]} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}

# Nets and instances named by IMAGE_HIGHLIGHT, drawn alone over the cells
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  gui::set_display_controls "Nets/*" visible false
  select -type Net -name $::env(IMAGE_HIGHLIGHT) -highlight 0
  select -type Inst -name $::env(IMAGE_HIGHLIGHT) -highlight 1
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
set area [list 0 0 [ord::dbu_to_microns [[[ord::get_db_block] getBBox] xMax]] $height]
if {[info exists ::env(IMAGE_AREA)]} {
  set area $::env(IMAGE_AREA)
}
save_image -width $width -area $area $::env(IMAGE_PNG)
