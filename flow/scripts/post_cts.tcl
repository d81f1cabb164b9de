# After the clock tree

# The SDC is read again with the tree built, so that port budgets count from the registers' mean
# clock arrival. The delays from before the tree count from the ideal clock edge, and they are
# removed first, because a delay given again with -add_delay would stand beside them.
set ::clock_tree_built 1
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
read_sdc $::env(WCB_SDC)

# Timing repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
