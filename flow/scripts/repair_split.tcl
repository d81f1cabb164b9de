# Timing repair in two calls: setup first, then hold
# ORFS repairs setup and hold in one repair_timing call. On freeze-5's tree that call fixed a
# scan input's hold path (scan_in[12] into its chain's first flop) from -63.7 to -43.5 ps and then
# never again, while it went on buffering other endpoints for an hour; the same database with
# hold repaired in a call of its own took that endpoint past zero in its first pass
# (runs/freeze5.rst). Global route uses this form, and the tree step calls the two halves itself
# with a pass on the scan inputs between them (scan_hold.tcl). The margins and the
# other settings are the flow's, as ORFS passes them.
if {[info procs ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::orfs_repair_timing_helper -setup {*}$args
    ::orfs_repair_timing_helper -hold {*}$args
  }
}
