# Picture of a layout, from its DEF

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# Macros, pins and the density of the placed cells, without the supply grid.
# At this size the viewer leaves single cells out, so the density map stands
# for them. The view is drawn once the window exists, so the commands go to
# gui::show.
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Placement GridX 3
  gui::set_heatmap Placement GridY 3
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]] / 800.0}] $::env(PICTURE_PNG)
}
gui::show $view false
exit
