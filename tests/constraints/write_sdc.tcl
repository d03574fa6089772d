# Constraints as the timer reads them

# Read the slow corner and the netlist, with partitions as black boxes
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach tag {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib.gz] {
      read_liberty $file
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# Read the constraints in one mode and write them out expanded
set ::SIGNOFF_MODE $::env(MODE)
read_sdc $::env(SDC_IN)
write_sdc -no_timestamp $::env(SDC_OUT)
puts "write_sdc: wrote $::env(SDC_OUT)"
