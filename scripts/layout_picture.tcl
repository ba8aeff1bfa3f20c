# LAYOUT
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# PICTURE
# Offscreen there is no view to fit, so the die is named as the area. Wires are left out, since at this
# size they hide the cells and memories.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
file delete $::env(LAYOUT_PNG)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 600 $::env(LAYOUT_PNG)
if {![file exists $::env(LAYOUT_PNG)]} {
  error "layout picture: no image written to $::env(LAYOUT_PNG)"
}
