# Timing ECO on the routed database

# The last repair ran on global-route estimates, and freeze-2 came out of detailed routing with
# setup and hold misses of a few ps once extracted. Here the routed wires are extracted, and
# whatever is left is repaired, placed and routed again before the final database is written.
# With nothing to repair the database is left as it is.

set block [ord::get_db_block]
set script_dir [file dirname [info script]]
set_propagated_clock [all_clocks]

proc ::eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Signal nets as their pins and the pins' places, to find the wires that the ECO invalidates
proc ::eco_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

define_process_corner -ext_model_index 0 X
::eco_extract 6_eco_before
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::report [format "Extracted, before the ECO: setup %.2f ps, hold %.2f ps" $setup $hold]
report_tns
report_wns

if {$setup < 0 || $hold < 0} {
  set fill_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] && [lsearch -exact $fill_masters [$master getName]] < 0} {
      lappend fill_masters [$master getName]
    }
  }
  set before [::eco_net_pins $block]

  # Repair
  # Margins as in the flow's repair stages (config.mk), which this stage no longer sees.
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  source $script_dir/route_global_pre.tcl
  global_route -start_incremental
  repair_timing -setup_margin 10 -hold_margin 5 -verbose
  detailed_placement
  check_placement

  # Wires of every net whose pins changed or moved go, and those nets are routed again
  set after [::eco_net_pins $block]
  set changed 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  utl::report "ECO: $changed nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  filler_placement $fill_masters
  global_connect
  check_placement

  ::eco_extract 6_eco_after
  utl::report [format "Extracted, after the ECO: setup %.2f ps, hold %.2f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  report_tns
  report_wns
}
