# ROUTER SNAPSHOTS
# The router writes its database after every pass, so that a run cut short can go on from the
# last complete pass (make route-more). The snapshots land in the working folder, so the stage
# moves into the results folder once every path it still uses is absolute.
foreach name {RESULTS_DIR REPORTS_DIR LOG_DIR OBJECTS_DIR} {
  set ::env($name) [file normalize $::env($name)]
}
cd $::env(RESULTS_DIR)
set_debug_level DRT snapshot 1
