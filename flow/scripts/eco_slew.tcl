# Slew ECO on the routed database

# The flow repairs slew on estimated parasitics, and sign-off judges it on extracted ones. On a long
# net the two can differ by more than half: in freeze-12, net6830 (a BUFx5 driving 20 loads 55 to
# 66 um away) read 204 ps at its far loads on global-route parasitics and 372 ps extracted, against
# the Liberty limit of 320 ps. Its routed path carried 145 um of wire and 235 vias, 7.1 kohm in all,
# where global routing had counted a few vias. Across the block, extracted slew was within 26% of
# the global-route figure at 95% of the loads over 150 ps, and 1.7 to 1.9 times it on that net
# and its neighbours alone.
#
# Here the final database is read with its extracted parasitics, and each net with a load over its
# limit at any corner gets a buffer beside those loads, which then drives them. The new cells are
# legalized with every other cell held. The block is then routed again as the route stage routes
# it: every wire is removed, global routing runs with the stage's settings, the rows are filled,
# and the detailed router routes from the new guides. Routing again from the old wires did not
# converge (eco-slew1: over 1,100 violations at each pass and then DRT-1231, a pin of a net the ECO
# had not touched without an access point, after 71 minutes). The final stage's swaps for timing
# then run on the new extraction.

set script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(WCB_ECO_START)
read_sdc $::env(WCB_ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(WCB_ECO_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx4f_ASAP7_75t_L

# Loads over their slew limit, from the checker's own report, at every corner
proc ::slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set found $pin [list $limit $slew]
    }
  }
  return $found
}

set violations [::slew_violations]
utl::report "Loads over their slew limit on extracted parasitics: [dict size $violations]"
if {[dict size $violations] == 0} {
  # Nothing to mend: the final database goes on as it is, and the final stage runs on it again
  utl::report "No load is over its slew limit; the database is written unchanged."
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# The violating loads of each net
set loads_of {}
dict for {pin figures} $violations {
  set sta_pin [get_pins $pin]
  if {[get_property $sta_pin direction] ne "input"} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $sta_pin]]
  dict lappend loads_of $net $pin
  utl::report "  $pin on $net: [lindex $figures 1] ps (limit [lindex $figures 0])"
}

remove_fillers

set added {}
set index 0
dict for {net pins} $loads_of {
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / double([llength $pins]) / $dbu}]
  set cy [expr {$sy / double([llength $pins]) / $dbu}]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] -load_pins [get_pins $pins] \
    -location [list $cx $cy] -buffer_name eco_slew_buf_$index -net_name eco_slew_net_$index
  # insert_buffer appends a number to the names it is given, so the buffer is found as the new
  # driver of the loads
  set buffer [[[[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet] getFirstOutput] getInst]
  lappend added $buffer
  utl::report [format "%s: buffer %s at %.1f %.1f um drives %d of its loads" $net [$buffer getName] $cx $cy \
    [llength $pins]]
  incr index
}

# Placement: every other cell is held, so only the new buffers move into free sites
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  utl::report [format "%s placed at %.1f %.1f um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Before routing: the worst setup and hold slack through the new buffers, with their nets
# unextracted (a path report through the pin ran over eight minutes here without ending)
foreach inst $added {
  set pin [get_pins [$inst getName]/Y]
  utl::report [format "%s: slack through it, setup %.1f ps, hold %.1f ps" [$inst getName] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Routing: every wire goes, and the block is routed as the route stage routes it
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::report "Wires removed from $removed nets"

# The router stopped with a crash while writing its access points over an earlier routing's
# (release 1.2's ECO), so the old ones are cleared before pin access runs again.
foreach iterm [$block getITerms] {
  $iterm clearPrefAccessPoints
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

source $script_dir/route_global_pre.tcl
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
set route_global_args "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
  set route_global_args $::env(GLOBAL_ROUTE_ARGS)
}
global_route {*}$route_global_args -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
source $script_dir/route_detail_pre.tcl
global_connect

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 {*}$route_args

set report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set violations_left 0
if {[file exists $report]} {
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations_left
    }
  }
  close $stream
}
if {$violations_left} {
  utl::error FLW 993 "Detailed routing left $violations_left violations, see $report."
}
if {![design_is_routed]} {
  utl::error FLW 994 "The ECO left nets unrouted."
}
utl::report "[llength $added] buffers added; routing clean"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
