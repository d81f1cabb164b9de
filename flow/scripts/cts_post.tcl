# Clock tree: macro clock pins, constraints against the built tree, and timing repair

# Leaf nets of a clock tree that reach flops with the root's polarity, as {net x y} with the
# location of each net's driver
proc ::upright_leaf_nets {root} {
  set found {}
  set queue [list $root 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set reaches_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[sta::find_instance [$inst getName]] liberty_cell]
      if {$cell eq "NULL"} {
        continue
      }
      if {[$cell is_buffer] || [$cell is_inverter]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$inverted ^ [$cell is_inverter]}]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} [$cell name]]} {
        set reaches_flop 1
      }
    }
    if {$reaches_flop && !$inverted} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] ok x y
        lappend found [list $net $x $y]
      }
    }
  }
  return $found
}

# Scan clock back into the muxes
set block [ord::get_db_block]
foreach entry $::scan_clock_pins {
  lassign $entry inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet scan_clk_buffered]
}

# Macro clock pins onto the register trees
# Each pin gets a buffer of its own beside it, in parallel with the nearest leaf buffer, so it
# is clocked like the registers around it. Hung on a leaf net directly, the pin's 25 fF and the
# wire to it made that leaf up to 100 ps late, and a leaf could take several macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [::upright_leaf_nets [$block findNet $net_name]] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 950 "No register tree reaches $inst_name/$pin_name from $net_name."
  }

  set feed $best
  set leaf_buffer [[$best getFirstOutput] getInst]
  if {[[[sta::find_instance [$leaf_buffer getName]] liberty_cell] is_buffer]} {
    set feed [[$leaf_buffer findITerm A] getNet]
  }

  set name "clkbuf_macro_[string map {. _} $inst_name]_$pin_name"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set macro_net [odb::dbNet_create $block "clknet_macro_[string map {. _} $inst_name]_$pin_name"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::report [format "%s/%s beside %s, %.1f um from the pin" $inst_name $pin_name [$leaf_buffer getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Registers on trunk nets
# The tree builder can leave a lone register on a net that also drives the tree's buffers, far
# from the trunk buffer that drives it, where the clock-pin slew breaks the 60 ps limit at TT
# (run freeze-11: u_egress.data_pending and u_ingress.req_line[22] at 130 ps on BUFx16f trunks).
# Each such register gets a BUFx6f leaf of its own, placed beside the trunk's driver, where the
# trunk's slew is still low: placed beside the register, the leaf took the slow slew of the
# trunk's far end, and clk_link's skew came to 83.8 ps against 80 (run eco-clk1). This runs after
# the macro pins have found their leaves, so their choice is the same as without it.
proc ::trunk_registers {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        incr buffers
      } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
        lappend registers $iterm
      }
    }
    if {$buffers > 0} {
      foreach iterm $registers {
        lappend found [list $net $iterm]
      }
    }
  }
  return $found
}

set index 0
foreach pair [::trunk_registers $block] {
  lassign $pair trunk clock_pin
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_trunk_leaf_$index]
  set leaf [odb::dbNet_create $block clknet_trunk_leaf_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  $clock_pin disconnect
  $clock_pin connect $leaf
  [$buffer findITerm Y] connect $leaf
  set driver [$trunk getFirstOutput]
  lassign [$driver getAvgXY] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lassign [$clock_pin getAvgXY] ok pin_x pin_y
  utl::report [format "%s moved from trunk %s to leaf clkbuf_trunk_leaf_%d beside %s, %.1f um from the register" \
    [[$clock_pin getInst] getName] [$trunk getName] $index [[$driver getInst] getName] \
    [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
  incr index
}
set left [llength [::trunk_registers $block]]
if {$left > 0} {
  utl::error FLW 991 "$left registers are still clocked from trunk nets."
}
utl::report "Registers moved off trunk nets: $index"
global_connect
detailed_placement

# Constraints against the built tree
# Port budgets count from the register nearest each clock's mean arrival, which exists only now,
# and the written SDC keeps that register for the rest of the flow. It is chosen on global-route
# parasitics, which follow the routed tree more closely than placement's. Chosen on placement's,
# the scan_clk register (u_buffer_write.data_f2[52], 1.7 ps before the mean there) was 11.3 ps
# before the mean at global route, where every shift-mode input then looked 11 ps shorter and
# the repair added 820 hold buffers, against 193 in freeze-11, whose register was 1.1 ps after
# the mean (run cts-f12a). The flow's SDC is passed as WCB_SDC because ORFS unsets SDC_FILE after
# synthesis. The layers and their adjustments are global route's own.
source [file join [file dirname [info script]] route_global_pre.tcl]
pin_access
global_route -congestion_iterations 30
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(WCB_SDC)
set_propagated_clock [all_clocks]
foreach clock {clk_fab clk_link scan_clk} {
  utl::report [format "Mean arrival of %s on global-route parasitics at SS: %.1f ps" $clock \
    [mean_clock_arrival $clock slow]]
}
estimate_parasitics -placement

utl::report "Timing after the tree, before repair"
report_tns
report_wns
report_worst_slack -min

# Scan chains in the tree's order
# Each chain keeps its flops and is ordered again from the leaves' clock arrivals, so that a step
# from QN to the next SI rarely goes to a later leaf (scan_order.tcl). The shift simulation reads
# the new order from 4_scan_chains.json.
source [file join [file dirname [info script]] scan_order.tcl]
::wcb_scan_reorder $::env(WCB_SCAN_HOLD_MARGIN)
estimate_parasitics -placement

# Setup repair, power recovery, hold delay on the scan inputs, then hold repair, at both corners
source [file join [file dirname [info script]] repair_split.tcl]
source [file join [file dirname [info script]] scan_hold.tcl]
::orfs_repair_timing_helper -setup

# Power recovery downsizes cells on paths that keep the setup margin. On release 1.0's tree, 10%
# of the paths with slack took 263 s and gave back 18 um2 in 551 cells, and all of them had not
# finished after 25 minutes. On freeze-11's placement, 20% resized 357 cells against 180 for 10%,
# gave back 29.1 um2 more (8,784.2 against 8,813.4 um2 after the tree) and took no longer (the
# tree's script 654 s against 651 s, runs cts-f12a and cts-f12b), which the area goal needs: it
# left 0.4 um2 after freeze-11. The resizer leaves the clock nets alone.
repair_timing -recover_power 20 -setup_margin $::env(SETUP_SLACK_MARGIN)

::wcb_scan_hold_buffers $::env(WCB_SCAN_HOLD_MARGIN) 4
detailed_placement
estimate_parasitics -placement
::orfs_repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

utl::report "Timing after repair"
report_tns
report_wns
report_worst_slack -min
