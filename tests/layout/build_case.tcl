# Clock tree case layouts

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/platform.tcl
read_physical_views
read_timing_views
read_verilog $root/tests/cases/clock_tree.v
link_design clock_tree
read_sdc $root/tests/cases/clock_tree.sdc

# Place the SRAM and the cells on a small die
initialize_floorplan -die_area {0 0 60 60} -core_area {2 2 58 58} -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank [$block findInst bank]
$bank setLocation [expr {round(36.0 * $dbu)}] [expr {round(10.8 * $dbu)}]
$bank setPlacementStatus FIRM
global_placement -skip_initial_place -density 0.3
detailed_placement

# Write the sound case, then each broken one
set out_dir $::env(OUT_DIR)
write_def $out_dir/good.def
puts "build_case: wrote good"

set clock_pin [$bank findITerm clk]
$clock_pin disconnect
write_def $out_dir/sram_off.def
$clock_pin connect [$block findNet clock_east]
puts "build_case: wrote sram_off"

set data_pin [[$block findInst flop_2] findITerm D]
$data_pin disconnect
$data_pin connect [$block findNet clock_west]
write_def $out_dir/clock_as_data.def
puts "build_case: wrote clock_as_data"
