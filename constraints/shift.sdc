# Scan shift mode

source constraints/wcb_base.sdc

# Mode
# scan_clk through the clock muxes to every register
set_case_analysis 1 [get_ports test_mode]
# Scan flops take SI, clock gates are open, the register file enables are held off
set_case_analysis 1 [get_ports scan_en]

# Every port but the resets, 40% of the scan period
source /opt/signoff/sdc.tcl
set resets [get_ports {rst_fab_n rst_link_n}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_fab_n rst_link_n}} {
    lappend inputs $port
  }
}
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]

# Resets
# The resets stay asynchronous in this mode and enter through the same two-flop synchronizers as
# in func. With scan_en held at 1 the synchronizers' first stages shift SI and never take D.
set_input_delay -clock scan_clk 0 $resets
# Resets into their synchronizers, bounded by the shift budget
set_max_delay 4000 -ignore_clock_latency -from $resets -to [get_clocks scan_clk]
# No hold check on the resets, which are asynchronous to scan_clk
set_false_path -hold -from $resets -to [get_clocks scan_clk]
