# Synthesis with gatesyn

# Settings from make
set top $::env(TOP)
set netlist $::env(NETLIST)
set reports $::env(REPORT_DIR)
set stages $::env(STAGES_DIR)
set sdc $::env(SDC)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner in three Vt flavours, then the macros, because the first library sets the units
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $cell_libs
read_liberty $lib_dir/fakeram_256x64.lib
foreach lib [split [string trim [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]]] {
    read_liberty $lib
}

# Bar cells the layout must not get
# DFFHQx4 and DFFLQx4 have no scan twin, scan flip-flops are swapped in after the
# floorplan, and the narrow xp cells are on the layout's own don't-use list.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Give each constant port a tie cell of its own, because scan stitching replaces the ties of scan_out
set_tie_cells -per_port

# Keep every register of the RTL with its own polarity, so that the netlist can be proved register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Weigh SLVT leakage to hold its share of cells down
if {[info exists ::env(LEAK_PRICE)] && $::env(LEAK_PRICE) ne ""} {
    set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]
}

# Read the RTL, with hardened partitions as black boxes
set rtl_options [list -top $top]
foreach dir [split [string trim [expr {[info exists ::env(RTL_INCLUDES)] ? $::env(RTL_INCLUDES) : ""}]]] {
    lappend rtl_options -include $dir
}
foreach box [split [string trim [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]]] {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}[split [string trim $::env(RTL_FILES)]]
set_reset_inputs [split [string trim $::env(RESETS)]]
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Synthesize, with the stages that guide the equivalence check
file delete -force $stages
synthesize -stages $stages

# Report
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_self_check > $reports/self_check.txt
write_netlist $netlist
puts "synth: wrote $netlist"

# Count cells by Vt flavour
set counts [dict create L 0 R 0 SL 0]
set file [open $reports/cells.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count vt]} {
        dict incr counts $vt $count
    }
}
close $file
set total 0
dict for {vt count} $counts {
    incr total $count
}
set file [open $reports/vt.txt w]
dict for {vt count} $counts {
    set line [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
    puts $file $line
    puts "synth: $line"
}
close $file
