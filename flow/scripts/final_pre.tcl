# Timing ECO on the routed database

# The last repair ran on global-route estimates, and freeze-2 came out of detailed routing with
# setup and hold misses of a few ps once extracted. Here the routed wires are extracted and the
# misses are mended by swapping cells between RVT, LVT and SLVT only. The flavours of a cell share
# one layout, so no wire moves and the routing stays as it is. A setup miss takes faster cells
# on its path, a hold miss slower ones where the setup slack through them allows it.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extraction runs in a session of its own on the same database, because extract_parasitics
# drops the router's patch wires from the database it runs in, and this one is written as final.
set spef $::env(RESULTS_DIR)/6_eco.spef
set extract_script $::env(RESULTS_DIR)/6_eco_extract.tcl
set script [open $extract_script w]
puts $script "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $spef"
close $script
exec [info nameofexecutable] -exit -no_init -threads 4 $extract_script > $::env(LOG_DIR)/6_eco_extract.log 2>@1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
file delete $spef $extract_script

utl::report [format "Extracted, before the ECO: setup %.2f ps, hold %.2f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Swaps along the worst paths of one kind, a cell a path in each round, while slack is below 0
proc ::swap_round {path_delay from to reserve_kind reserve} {
  # Path objects go stale once the timer runs again, as a slack query makes it, so each path's
  # cell outputs are read first, then judged, then swapped.
  set paths {}
  foreach path [find_timing_paths -path_delay $path_delay -group_path_count 100 -slack_max 0] {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
        lappend outputs $pin
      }
    }
    lappend paths $outputs
  }

  set picks {}
  foreach outputs $paths {
    foreach pin $outputs {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {![regexp "^(\\w+_ASAP7_75t_)$from\$" $master -> base]
          || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
        continue
      }
      set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      if {[get_property $pin $reserve_kind] < $reserve} {
        continue
      }
      dict set picks [$inst getName] [list $inst ${base}$to]
      break
    }
  }

  dict for {name pick} $picks {
    lassign $pick inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  return [dict size $picks]
}

# Setup: faster cells on the failing paths, where hold through them has 5 ps to spare
for {set round 0} {$round < 10 && [sta::worst_slack -max] < 0} {incr round} {
  set count [::swap_round max L SL slack_min 5]
  utl::report "Setup round $round: $count cells made SLVT, setup [format %.2f [sta::worst_slack -max]] ps"
  if {$count == 0} {
    break
  }
}

# Hold: slower cells on the failing paths, where setup through them has 15 ps to spare. SLVT
# cells go to LVT first, then LVT cells, hold buffers among them, to RVT.
foreach {from to flavour} {SL L LVT L R RVT} {
  for {set round 0} {$round < 10 && [sta::worst_slack -min] < 0} {incr round} {
    set count [::swap_round min $from $to slack_max 15]
    utl::report "Hold round $round: $count cells made $flavour, hold [format %.2f [sta::worst_slack -min]] ps"
    if {$count == 0} {
      break
    }
  }
}

# Every change must be a swap of flavour within one layout
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    utl::error FLW 970 "The ECO added $name ($master)."
  }
  set before [dict get $masters_before $name]
  if {$before ne $master} {
    regsub {_(L|SL|R)$} $before {} before_base
    regsub {_(L|SL|R)$} $master {} after_base
    if {$before_base ne $after_base} {
      utl::error FLW 971 "The ECO changed $name from $before to $master, which is not a swap of flavour."
    }
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  utl::error FLW 972 "The ECO removed cells."
}
utl::report [format "Extracted, after the ECO: setup %.2f ps, hold %.2f ps, %d cells swapped" \
  [sta::worst_slack -max] [sta::worst_slack -min] $changed]
report_tns
report_wns
