# Picture of one ECO 1 site: the tracker RAM's clock gates, their spares and
# the nets routed again, over the layout around them

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

set nets {}
set handle [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  lappend nets $name
}
close $handle

set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $nets {
    select -type Net -name $name -highlight 0
  }
  save_image -area $::env(PICTURE_AREA) -resolution 0.01 $::env(PICTURE_PNG)
}
gui::show $view false
exit
