# Timing view at one corner, in functional mode

# One corner per session: with several loaded, the fast view took the slow corner's
# clock-to-output and would hide hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The view is written without the ports' driving cell, which write_timing_model would
# otherwise count into every arc. The chip's own drivers replace it.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)

# The SDC's loads count only once the parasitics are read after them.
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency to the model, and the chip supplies its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_NAME) \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib
