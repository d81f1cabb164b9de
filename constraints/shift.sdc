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
