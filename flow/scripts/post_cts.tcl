# After the tree: the SDC again, so that port budgets count from the registers' mean clock
# arrival, then timing repair

set ::clock_tree_built 1

# Port delays from before the tree count from the ideal clock edge. They are removed first,
# because a delay given again with -add_delay would stand beside them.
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
read_sdc $::env(WCB_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
