# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/$::env(LEVEL).vars.tcl

read_physical_views
read_def $::env(DEF)

# Draw cells, macros and pins without the supply grid and the tracks
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set view {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::fit
  save_image -width WIDTH IMAGE
}
set view [string map [list WIDTH $width IMAGE $::env(IMAGE)] $view]
gui::show $view false
if {![file exists $::env(IMAGE)]} {
  error "picture: $::env(IMAGE) was not written"
}
puts "picture: wrote $::env(IMAGE)"
