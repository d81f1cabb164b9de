# Functional port budgets (ps)

source /opt/signoff/sdc.tcl

# Fabric ingress and fence completion, south, clk_fab
set fabric_inputs [get_ports {fab_valid fab_data[*] fab_be[*] fab_addr[*] fab_stream[*] fab_core[*] fab_fence}]
set fabric_outputs [get_ports {fab_ready fab_fence_done fab_fence_error fab_fence_stream[*] fab_fence_seq[*] fab_fence_lines[*]}]
set_input_delay {*}[at_mean_arrival clk_fab] -max 560 $fabric_inputs
set_input_delay {*}[at_mean_arrival clk_fab] -min 0 $fabric_inputs
set_output_delay {*}[at_mean_arrival clk_fab] -max 625 $fabric_outputs
set_output_delay {*}[at_mean_arrival clk_fab] -min 0 $fabric_outputs

# AHB-Lite slave, south, clk_fab
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}[at_mean_arrival clk_fab] -max 625 $ahb_inputs
set_input_delay {*}[at_mean_arrival clk_fab] -min 0 $ahb_inputs
set_output_delay {*}[at_mean_arrival clk_fab] -max 625 $ahb_outputs
set_output_delay {*}[at_mean_arrival clk_fab] -min 0 $ahb_outputs

# Link egress and credit return, north, clk_link
set link_inputs [get_ports link_credit]
set link_outputs [get_ports {link_valid link_header[*] link_data[*]}]
set_input_delay {*}[at_mean_arrival clk_link] -max 355 $link_inputs
set_input_delay {*}[at_mean_arrival clk_link] -min 0 $link_inputs
set_output_delay {*}[at_mean_arrival clk_link] -max 355 $link_outputs
set_output_delay {*}[at_mean_arrival clk_link] -min 0 $link_outputs

# Scan ports, west, scan_clk
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]

# Outside shift, scan_clk reaches no register and the scan ports carry nothing, but their paths
# still cross between scan_clk and the chains' functional clocks. They are bounded like any
# other crossing, here by one scan period.
# Scan inputs to the chain heads, bounded by one scan period
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks {clk_fab clk_link}]
# Chain tails to the scan outputs, bounded by one scan period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_fab clk_link}] -to [get_ports {scan_out[*]}]
# No hold check from the scan inputs, which are asynchronous to the functional clocks
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks {clk_fab clk_link}]
# No hold check to the scan outputs, which are asynchronous to the functional clocks
set_false_path -hold -from [get_clocks {clk_fab clk_link}] -to [get_ports {scan_out[*]}]

# Resets
# rst_fab_n and rst_link_n are asynchronous and enter each domain through a two-flop
# synchronizer. Each is referred to its own clock, and its paths into either functional
# domain are bounded like the other crossings.
set_input_delay -clock clk_fab 0 [get_ports rst_fab_n]
set_input_delay -clock clk_link 0 [get_ports rst_link_n]
# Resets into their synchronizers, bounded by one clk_link period
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_fab_n rst_link_n}] -to [get_clocks {clk_fab clk_link}]
# No hold check on the resets, which are asynchronous to both clocks
set_false_path -hold -from [get_ports {rst_fab_n rst_link_n}] -to [get_clocks {clk_fab clk_link}]
