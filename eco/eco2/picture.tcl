# Picture of ECO 2

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. .. flow]]
source $flow_dir/platform.tcl
source $flow_dir/$::env(LEVEL).vars.tcl

read_physical_views
read_def $::env(DEF)

# Read the spares that the change used
set handle [open $::env(USED)]
set used [split [string trim [read $handle]] \n]
close $handle

# Show the grid interface and the lap gate as cell outlines, with the used spares
# highlighted and every wire left out
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 960}]
set selects [join [lmap name $used {format {select -type Inst -name "%s" -highlight 0} $name}] \n]
set view {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  SELECTS
  save_image -area {88 176 168 224} -width WIDTH IMAGE
}
set view [string map [list SELECTS $selects WIDTH $width IMAGE $::env(IMAGE)] $view]
gui::show $view false
if {![file exists $::env(IMAGE)]} {
  error "picture: $::env(IMAGE) was not written"
}
puts "picture: wrote $::env(IMAGE) with [llength $used] used spares highlighted"
