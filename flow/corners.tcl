# Timing views by corner

# Read the kit's cells in every threshold flavour at one corner (SS, TT or
# FF), into a named scene where several are loaded. The SRAM has a typical
# view only, so every corner takes it, and the constraints derate it by 10%.
proc read_corner_library {tag {corner {}}} {
  global lib_dir threshold_tags macro_names block_lib_files
  set scene [expr {$corner eq {} ? {} : [list -corner $corner]}]
  foreach flavour [lmap tag_name $threshold_tags {string cat $tag_name VT}] {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_names {
    read_liberty {*}$scene $lib_dir/$macro.lib
  }
  # A hardened block's view is named by its corner, as in fft_engine_ss.lib
  set suffix [dict get {SS ss TT tt FF ff} $tag]
  foreach file $block_lib_files {
    set corner_file [regsub {_(ss|tt|ff)\.lib$} $file "_$suffix.lib"]
    if {![file exists $corner_file]} {
      error "corners: $corner_file is missing"
    }
    read_liberty {*}$scene $corner_file
  }
}

# Load the slow and the fast corner, which repair and the reports judge
proc read_corner_views {} {
  define_corners slow fast
  read_corner_library SS slow
  read_corner_library FF fast
}
