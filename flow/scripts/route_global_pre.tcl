# Global routing resources

# Clock nets keep M4 to M7. Held to M5 and M6, a gated branch of the clk_fab tree was detoured
# to 40 fF and came 70 ps late, and hold at global route fell from -9 to -66 ps.
set_routing_layers -signal M2-M7 -clock M4-M7

# Usage at global route was about 50% on M2, 45% on M3, 27% on M4 and 15% on M5 and M6 with
# these reductions, with no overflow. The lower layers are kept the freest for detailed routing.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# The repair after global routing repairs setup and hold in two calls, as the tree step does
source [file join [file dirname [info script]] repair_split.tcl]
