# Global routing resources

# Clock nets stay on M5 and M6, where the tree's wire estimate put them.
set_routing_layers -signal M2-M7 -clock M5-M6

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
