# Hold delay on the scan inputs, ahead of the resizer's hold repair
#
# Most of the tree step's hold misses are scan inputs (SI) fed straight from the previous flop of
# the chain, or from a scan_in port, on a leaf that is clocked earlier. Such a path has no other
# load and nanoseconds of setup slack, so it needs only delay. The resizer mends them one
# endpoint an iteration, and on freeze-5's tree it slowed to 18 iterations a minute with
# thousands left. This pass puts a chain of delay cells in front of every SI pin under the
# margin, enough for the corner that needs most, and the resizer then mends what is left, the D
# pins above all (runs/freeze5.rst).
#
# The cells are the kit's RVT hold cells, which give about three times the delay of the smallest
# LVT buffer for their area; the platform keeps them from synthesis and repair with every *xp*
# cell. Measured in front of a scan input on freeze-5's tree, in ps at FF and SS:
#   HB4xp67 49.5 / 104, HB3xp67 27.3 / 54.4, HB2xp67 20.3 / 37.8, HB1xp67 12.1 / 23.5
# Each cell is counted at 90% of that. The buffers are named hold_scan<N>, and the hold-buffer
# share counts them.
set ::wcb_hold_cells {
  HB4xp67_ASAP7_75t_R 44.5 93.5
  HB3xp67_ASAP7_75t_R 24.5 49.0
  HB2xp67_ASAP7_75t_R 18.0 34.0
  HB1xp67_ASAP7_75t_R 10.9 21.1
}

# Cells for a need of fast ps at FF and slow ps at SS: the largest cell while the need exceeds
# it, then the smallest that covers the rest
proc ::wcb_hold_chain {fast slow max_chain} {
  set chain {}
  while {($fast > 0 || $slow > 0) && [llength $chain] < $max_chain} {
    set pick ""
    foreach {cell fast_delay slow_delay} $::wcb_hold_cells {
      if {$pick eq "" || ($fast_delay >= $fast && $slow_delay >= $slow)} {
        set pick [list $cell $fast_delay $slow_delay]
      }
    }
    lassign $pick cell fast_delay slow_delay
    lappend chain $cell
    set fast [expr {$fast - $fast_delay}]
    set slow [expr {$slow - $slow_delay}]
  }
  return $chain
}

proc ::wcb_scan_hold_buffers {margin max_chain} {
  set pins {}
  foreach inst [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    lappend pins [get_pins [get_full_name $inst]/SI]
  }
  set plan {}
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $margin} {
      continue
    }
    set need {fast 0 slow 0}
    foreach corner {fast slow} {
      foreach path [find_timing_paths -to $pin -path_delay min -corner $corner] {
        dict set need $corner [expr {max([dict get $need $corner], $margin - [get_property $path slack])}]
      }
    }
    set chain [::wcb_hold_chain [dict get $need fast] [dict get $need slow] $max_chain]
    if {[llength $chain]} {
      lappend plan [list [get_full_name $pin] $chain]
    }
  }
  set index 0
  set cells {}
  foreach entry $plan {
    lassign $entry pin_name chain
    foreach cell $chain {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
        -buffer_name "hold_scan$index" -net_name "hold_scan_net$index"
      dict incr cells $cell
      incr index
    }
  }
  utl::info FLW 962 "Scan hold: [llength $plan] of [llength $pins] scan inputs under $margin ps,\
    $index cells ($cells)."
}
