# Timing repair in two calls: setup first, then hold
# ORFS's single repair_timing call also repairs setup and then hold. The tree step calls the two
# halves itself, with the hold pass on the scan inputs between them (scan_hold.tcl), and global
# route uses the same two calls. The margins and the other settings are the flow's, as ORFS
# passes them.
if {[info procs ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::orfs_repair_timing_helper -setup {*}$args
    ::orfs_repair_timing_helper -hold {*}$args
  }
}
