# Constraints of the implementation flow

# The flow times functional and shift paths together, so that the registers behind the clock
# gates are timed in shift and hold is repaired there too. Sign-off takes each mode from
# func.sdc and shift.sdc.

source constraints/wcb_base.sdc

# With test_mode free, every register sees scan_clk and its functional clock. They meet only in
# the wcb_clock_mux instances, which pass one or the other, so no path runs between them.
# clk_fab and clk_link stay timed against each other.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_fab clk_link}]

source constraints/wcb_func_ports.sdc

# Buffering
# Wide nets such as scan_en and the synchronized resets are buffered as trees, not chains.
set_max_fanout 24 [current_design]

# Shift budgets, 40% of the scan period, on every port but the resets
set shift_inputs [get_ports {fab_valid fab_data[*] fab_be[*] fab_addr[*] fab_stream[*] fab_core[*] fab_fence
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready link_credit}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 -add_delay $shift_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay $shift_inputs
set shift_outputs [get_ports {fab_ready fab_fence_done fab_fence_error fab_fence_stream[*] fab_fence_seq[*] fab_fence_lines[*]
    ahb_hreadyout ahb_hresp ahb_hrdata[*] link_valid link_header[*] link_data[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 -add_delay $shift_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay $shift_outputs

# Test controls
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [get_ports {test_mode scan_en}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {test_mode scan_en}]

# Capture on scan_clk
# No mode captures D on scan_clk (shift holds scan_en at 1), so hold on the paths between the two
# trees on scan_clk guards nothing, and the flow repairs them at a few buffers each (77 endpoints
# on freeze-5's tree). A cut of hold into every scan flop's D pin made each hold-repair step about
# three times slower, since it names over 12,000 pins (runs/freeze5.rst), and is not used.
