# Functional mode of the skewed test layout (ps)
create_clock -name clk_fab -period 1250 [get_ports clk_fab]
create_clock -name clk_link -period 888.9 [get_ports clk_link]
set_input_delay -clock clk_fab 500 [get_ports fab_valid]
set_input_delay -clock clk_link 300 [get_ports link_credit]

# Clock-path slew. The long wire that takes the chain back west (delay_11) misses it at SS.
set_max_transition -clock_path 20 [get_clocks clk_fab]
