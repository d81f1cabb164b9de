# Timing repair with RVT hold cells
# Setup is repaired first with the flow's buffers. Hold then takes the RVT delay cells HB1xp67 to
# HB4xp67, which give more delay for their area than LVT buffers, so fewer cells compete for
# routing under the reduced M7. On freeze-4's first tree the HB pass took hold TNS from -4.4 ns
# to -0.13 ns in 2,570 iterations and then stalled at 16 s an iteration, its worst endpoint stuck
# at -25.9 ps. So the HB pass stops after 2,500 iterations, and the flow's LVT buffers, whose
# steps are finer, mend what is left. The flow's own stages call this helper too.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
}

proc ::repair_timing_helper {args} {
  ::flow_repair_timing_helper -setup {*}$args

  set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
  set buffers [get_lib_cells {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}]
  unset_dont_use $hold_cells
  set_dont_use $buffers
  ::flow_repair_timing_helper -hold -max_iterations 2500 {*}$args
  unset_dont_use $buffers
  set_dont_use $hold_cells

  ::flow_repair_timing_helper -hold {*}$args
}
