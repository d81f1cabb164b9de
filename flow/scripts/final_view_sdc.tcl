# Constraints of one mode, resolved against the routed tree

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).sdc
