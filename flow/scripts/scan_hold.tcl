# Hold buffers on the scan inputs, ahead of the resizer's hold repair
#
# Most of the tree step's hold misses are scan inputs (SI) fed straight from the previous flop of
# the chain, or from a scan_in port, on a leaf that is clocked earlier. Such a path has no other
# load to spare and several nanoseconds of setup slack, so it needs only delay. The resizer mends
# them one endpoint an iteration, and on freeze-5's tree it slowed to 18 iterations a minute with
# thousands left. This pass gives every SI pin under the margin a chain of small LVT buffers in
# front of it, long enough at the corner that needs the most of them, at the delays that a
# buffer adds there. The resizer then mends what is left, the D pins above all, in minutes
# (runs/freeze5.rst). The buffers are named hold_scan<N>, and the hold-buffer share counts them.
proc ::wcb_scan_hold_buffers {margin cell delays max_chain} {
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
    set count 0
    foreach {corner delay} $delays {
      foreach path [find_timing_paths -to $pin -path_delay min -corner $corner] {
        set corner_slack [get_property $path slack]
        if {$corner_slack < $margin} {
          set count [expr {max($count, int(ceil(($margin - $corner_slack) / double($delay))))}]
        }
      }
    }
    if {$count > 0} {
      lappend plan [list [get_full_name $pin] [expr {min($count, $max_chain)}]]
    }
  }
  set index 0
  foreach entry $plan {
    lassign $entry pin_name count
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
        -buffer_name "hold_scan$index" -net_name "hold_scan_net$index"
      incr index
    }
  }
  utl::info FLW 962 "Scan hold: [llength $plan] of [llength $pins] scan inputs under $margin ps,\
    $index buffers."
}
