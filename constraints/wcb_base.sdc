# Constraints common to every mode (ps, fF)

# clk_link, the main clock (1.125 GHz)
create_clock -name clk_link -period 888.9 [get_ports clk_link]
set_clock_uncertainty -setup 27 [get_clocks clk_link]
set_clock_uncertainty -hold 8 [get_clocks clk_link]

# clk_fab (800 MHz)
create_clock -name clk_fab -period 1250 [get_ports clk_fab]
set_clock_uncertainty -setup 38 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# scan_clk (100 MHz tester clock)
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 38 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file macros come with a typical view only, so their delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Crossings between clk_fab and clk_link
# Every crossing is a Gray-coded FIFO pointer, FIFO storage read on the other side, or a
# two-flop synchronizer. The bound is one clk_link period, the faster of the two, which keeps
# Gray pointer bits within one cycle of each other at every receiver and lets FIFO data settle
# before its pointer is seen.

# clk_fab to clk_link, bounded by one clk_link period
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_link]
# clk_link to clk_fab, bounded by one clk_link period
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_fab]
# No hold check from clk_fab to clk_link, which are asynchronous
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_link]
# No hold check from clk_link to clk_fab, which are asynchronous
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_fab]
