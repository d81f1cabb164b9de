# Scan shift mode

source constraints/wcb_base.sdc

# Mode
# scan_clk through the clock muxes to every register
set_case_analysis 1 [get_ports test_mode]
# Scan flops take SI, clock gates are open, the register file enables are held off
set_case_analysis 1 [get_ports scan_en]

# Every port, 40% of the scan period
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [all_inputs -no_clocks]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]

# Resets
# The resets are asynchronous and enter through two-flop synchronizers. In this mode scan_en is
# held at 1, so every scan flop, the synchronizers' first stages too, loads SI and never D, and
# no hold check on a reset's path to a D pin guards a capture.
# Resets into their synchronizers, bounded by one scan period. The bound counts from the pin's
# input delay, which is 40% of the period as for every pin.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_fab_n rst_link_n}] -to [get_clocks scan_clk]
# No hold check from the resets, whose paths end only on D pins that shift never captures
set_false_path -hold -from [get_ports {rst_fab_n rst_link_n}] -to [get_clocks scan_clk]
