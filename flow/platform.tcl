# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM

# Read the kit's cells in every threshold flavour, because synthesis mixes them
set threshold_tags {R L SL}

# Share of SLVT cells that the specification allows
set slvt_max_percent 32
set macro_names {fakeram_256x64}
set block_lef_files {}
set block_lib_files {}

proc read_physical_views {} {
  global platform_dir threshold_tags macro_names block_lef_files
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $threshold_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach file $block_lef_files {
    read_lef $file
  }
}

# Load the slow corner, which setup is judged at
proc read_timing_views {} {
  global lib_dir threshold_tags macro_names block_lib_files
  foreach tag $threshold_tags {
    set flavour ${tag}VT
    foreach group {AO INVBUF OA SIMPLE} {
      foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz] {
        read_liberty $file
      }
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  }
  foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
  }
  foreach file $block_lib_files {
    read_liberty $file
  }
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
