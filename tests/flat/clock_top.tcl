# Clock report through the hierarchy on the routed top

set root [file normalize [file join [file dirname [info script]] .. ..]]
set ::env(BUILD_DIR) $root/build/masvingo_fft
source $root/flow/platform.tcl
source $root/flow/corners.tcl
source $root/flow/masvingo_fft.vars.tcl
source $root/flow/clock_report_top.tcl

# Time the routed top at the slow corner with its extracted wires
read_db $::env(BUILD_DIR)/7_final.odb
read_corner_library SS
set ::clock_tree_built 1
read_sdc $root/constraints/masvingo_fft.sdc
set_wire_values
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Judge with the limits the case gives
set reports [list fft_engine $::env(CASE_BLOCK_REPORT)]
set failures [catch {report_clock_tree_hier clk_core [lindex [sta::scenes] 0] $::env(CASE_LATENCY) $::env(CASE_SKEW) \
  $::env(CASE_REPORT) $reports $::env(CASE_WINDOW) $::env(CASE_BOUNDARY)} result]
if {$failures} {
  puts "clock_report: FAIL $result"
  exit 1
}
exit [expr {$result > 0}]
