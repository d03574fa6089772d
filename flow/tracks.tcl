# Routing tracks

source $platform_dir/openRoad/make_tracks.tcl

# Shift the M6 tracks from the kit's offset. A mirrored partition lands with
# its M4 pins and its M6 tracks on the top's tracks only if the two layers'
# offsets differ by a multiple of 8 nm, and the kit's differ by 4 nm.
set track_block [ord::get_db_block]
set track_layer [[ord::get_db_tech] findLayer M6]
set track_grid [$track_block findTrackGrid $track_layer]
lassign [$track_grid getGridPatternX 0] x_origin x_count x_step
lassign [$track_grid getGridPatternY 0] y_origin y_count y_step
set track_dbu [$track_block getDbUnitsPerMicron]
odb::dbTrackGrid_destroy $track_grid
make_tracks M6 \
  -x_offset [expr {double($x_origin) / $track_dbu}] -x_pitch [expr {double($x_step) / $track_dbu}] \
  -y_offset $m6_track_offset -y_pitch [expr {double($y_step) / $track_dbu}]
