# Picture of ECO 1

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. .. flow]]
source $flow_dir/platform.tcl
source $flow_dir/$::env(LEVEL).vars.tcl

read_physical_views
read_def $::env(DEF)

# Show the counters' corner of the configuration unit as cell outlines, with
# the new cells highlighted and every wire left out
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 960}]
set view {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name "eco1_*" -highlight 0
  save_image -area {136 156 166 202} -width WIDTH IMAGE
}
set view [string map [list WIDTH $width IMAGE $::env(IMAGE)] $view]
gui::show $view false
if {![file exists $::env(IMAGE)]} {
  error "picture: $::env(IMAGE) was not written"
}
puts "picture: wrote $::env(IMAGE)"
