# Final stage of the slew ECO: timing swaps on the routed database

# The final stage's swaps (final_pre.tcl) run first, on the new extraction. They slow only logic
# cells, so a hold miss on a path whose only cells are registers stays: in eco-slew2 a flop's QN
# wired straight to the next flop's scan input missed hold at FF by 0.05 ps. For each hold miss
# left, the launching flop takes the next slower flavour of the same layout (SLVT to LVT, LVT to
# RVT), where setup through each of its outputs has 15 ps to spare. No wire moves. A round whose
# swaps would make setup worse than it was, below zero, is undone.

source [file join [file dirname [info script]] final_pre.tcl]

proc ::flop_hold_round {} {
  # Path objects go stale once the timer runs again, as a slack query makes it, so the
  # startpoints are read first
  set starts {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0] {
    lappend starts [get_full_name [get_property $path startpoint]]
  }
  set picks {}
  foreach start [lsort -unique $starts] {
    if {[catch {get_cells -of_objects [get_pins $start]} cell] || [llength $cell] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {^((?:SDF|DFF)\w*_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
      continue
    }
    set spare 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slack_max] < 15} {
        set spare 0
      }
    }
    if {!$spare} {
      continue
    }
    set slower [expr {$flavour eq "SL" ? "L" : "R"}]
    dict set picks [$inst getName] [list $inst $master ${base}$slower]
  }
  return $picks
}

set setup_before [sta::worst_slack -max]
for {set round 0} {$round < 3 && [sta::worst_slack -min] < 0} {incr round} {
  set picks [::flop_hold_round]
  if {[dict size $picks] == 0} {
    utl::report "Flop hold round $round: no launching flop can be slowed"
    break
  }
  dict for {name pick} $picks {
    lassign $pick inst from to
    $inst swapMaster [[ord::get_db] findMaster $to]
    utl::report "  $name: $from to $to"
  }
  set setup [sta::worst_slack -max]
  if {$setup < 0 && $setup < $setup_before} {
    dict for {name pick} $picks {
      lassign $pick inst from to
      $inst swapMaster [[ord::get_db] findMaster $from]
    }
    utl::report [format "Flop hold round %d: undone, setup would fall to %.2f ps" $round $setup]
    break
  }
  utl::report [format "Flop hold round %d: %d flops slowed, setup %.2f ps, hold %.2f ps" $round \
    [dict size $picks] $setup [sta::worst_slack -min]]
}
utl::report [format "Extracted, after the flop swaps: setup %.2f ps, hold %.2f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
