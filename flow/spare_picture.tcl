# Picture of the spare groups

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/$::env(LEVEL).vars.tcl

read_physical_views
read_def $::env(DEF)

# Draw cells and macros without wires, with the spare cells highlighted
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set view {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name "spare_*" -highlight 0
  gui::fit
  save_image -width WIDTH IMAGE
}
set view [string map [list WIDTH $width IMAGE $::env(IMAGE)] $view]
gui::show $view false
if {![file exists $::env(IMAGE)]} {
  error "picture: $::env(IMAGE) was not written"
}
puts "picture: wrote $::env(IMAGE)"
