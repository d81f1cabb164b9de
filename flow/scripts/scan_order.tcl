# Scan chains ordered after the clock tree

namespace eval ::wcb_scan_order {
  variable chain_count 16
  variable corners {fast slow}
  # Windows of half a leaf cluster's diameter. Wider ones saved hold cells at about 27 um of scan
  # wire each, and that wire loads the flops' functional outputs.
  variable window_width 15
}

# Nets reached from a net through buffers, the net itself first
proc ::wcb_scan_order::buffer_tree {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Scan flops from scan_in[index] to scan_out[index], through SI and QN and the hop buffers. Any
# other cell in front of a scan input, a hold cell above all, stops the trace, since the new order
# would leave it behind.
proc ::wcb_scan_order::trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set target [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  set seen {}
  while 1 {
    set nets [buffer_tree $net]
    set scan_inputs {}
    foreach reached $nets {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
          lappend scan_inputs $iterm
        }
      }
    }
    if {[llength $scan_inputs] == 0} {
      break
    }
    set inst [[lindex $scan_inputs 0] getInst]
    set after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
    if {[llength $scan_inputs] > 1} {
      utl::error FLW 973 "Scan chain $index forks after $after."
    }
    check_driver $block [[lindex $scan_inputs 0] getNet] $index
    if {[dict exists $seen $inst]} {
      utl::error FLW 973 "Scan chain $index loops at [$inst getName]."
    }
    dict set seen $inst 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 973 "Scan chain $index ends at [$inst getName], whose QN is open."
    }
  }
  if {$target eq "NULL" || $target ni $nets} {
    utl::error FLW 973 "Scan chain $index does not reach scan_out\[$index\] after\
      [expr {[llength $flops] ? [[lindex $flops end] getName] : "its scan_in port"}]."
  }
  check_driver $block [[[port_buffer $block "scan_out\[$index\]"] findITerm A] getNet] $index
  return $flops
}

proc ::wcb_scan_order::check_driver {block net index} {
  if {[$net getFirstOutput] eq "NULL"} {
    utl::error FLW 973 "Scan chain $index has no driver on [$net getName]."
  }
  set driver [[$net getFirstOutput] getInst]
  set name [$driver getName]
  set master [[$driver getMaster] getName]
  # Repair buffers a long hop of the old order with plain buffers (wire*), which the reorder leaves
  # behind with their functional loads or removes with the hop. Any other cell, a hold cell above
  # all, would be left in front of the wrong scan input.
  if {![regexp {^SDF} $master] && ![regexp {^scan_hop_(buffer|cts)_\d+$} $name]
      && !([regexp {^wire\d+$} $name] && [regexp {^BUF} $master])
      && $driver ne [port_buffer $block "scan_in\[$index\]"]} {
    utl::error FLW 973 "Scan chain $index passes through $name ($master)."
  }
}

# Early and late latency of a clock edge at a pin, as {clock corner side} -> ps
proc ::wcb_scan_order::latency {pin_name edge} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock path_mark]
          || $path_mark ne $mark} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      set key [list $clock $corner $side]
      if {[dict exists $found $key]} {
        set time [tcl::mathfunc::$side $time [dict get $found $key]]
      }
      dict set found $key $time
    }
    $paths finish
  }
  return $found
}

# Driver pins of the clock path above a leaf net, leaf buffer first. The path runs through clock
# gates and buffers to the clock mux's functional input, as the stitch traces a domain.
proc ::wcb_scan_order::clock_path {net} {
  set pins {}
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend pins "[$inst getName]/[[$driver getMTerm] getName]"
    switch -regexp -- [[$inst getMaster] getName] {
      {^ICG}  { set net [[$inst findITerm CLK] getNet] }
      {^AO22} { set net [[$inst findITerm A1] getNet] }
      default { set net [[$inst findITerm A] getNet] }
    }
  }
  return $pins
}

# Early-to-late spread of the clock path that two leaf clusters share, which STA credits back to
# a hold check between them
proc ::wcb_scan_order::shared {from to corner} {
  variable path
  variable node_spread
  variable shared_cache
  set key "$from $to $corner"
  if {![info exists shared_cache($key)]} {
    set shared_cache($key) 0.0
    foreach pin $path($from) {
      if {$pin in $path($to)} {
        set shared_cache($key) $node_spread($pin,[edge $from],$corner)
        break
      }
    }
  }
  return $shared_cache($key)
}

# Hold skew of a hop between two flops at a corner: late capture less early launch, less the
# shared spread
proc ::wcb_scan_order::skew {launch capture corner} {
  variable cluster_of
  variable flop_early
  variable flop_late
  return [expr {$flop_late($capture,$corner) - $flop_early($launch,$corner)
    - [shared $cluster_of($launch) $cluster_of($capture) $corner]}]
}

# A hop to a later leaf carries more skew than the hops inside a leaf allow, at either corner
proc ::wcb_scan_order::later {launch capture} {
  variable corners
  variable cluster_of
  variable tolerance
  if {$cluster_of($launch) eq $cluster_of($capture)} {
    return 0
  }
  foreach corner $corners {
    if {[skew $launch $capture $corner] > $tolerance($corner)} {
      return 1
    }
  }
  return 0
}

# Units of one leaf cluster, nearest first from a point
proc ::wcb_scan_order::walk {units x y} {
  set ordered {}
  while {[llength $units]} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $units]} {incr i} {
      lassign [lindex $units $i] first last cluster unit_x unit_y
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend ordered $unit
    lassign [[lindex $unit 1] getLocation] x y
  }
  return $ordered
}

# Leaf clusters in the clock tree's own order from the root, each branch's latest subtree first
proc ::wcb_scan_order::tree_order {clusters depth} {
  variable root_path
  variable late
  if {[llength $clusters] < 2} {
    return $clusters
  }
  set branches {}
  foreach cluster $clusters {
    set pin [lindex $root_path($cluster) $depth]
    dict lappend branches [expr {$pin eq "" ? "end $cluster" : $pin}] $cluster
  }
  if {[dict size $branches] == 1} {
    return [tree_order $clusters [expr {$depth + 1}]]
  }
  set parts {}
  dict for {branch members} $branches {
    set latest [tcl::mathfunc::max {*}[lmap cluster $members {set late($cluster,fast)}]]
    lappend parts [list $latest [tree_order $members [expr {$depth + 1}]]]
  }
  return [concat {*}[lmap part [lsort -real -decreasing -index 0 $parts] {lindex $part 1}]]
}

# Order of one edge group of a chain, from a point
# The group runs through windows along its band, out on the even ones and back on the odd ones, so
# that it ends near where it started, and inside a window it visits each leaf cluster once, in the
# clock tree's order. Sorted by arrival alone, consecutive clusters from different branches missed
# hold after derating even where the later came first, and the tree's order, in which they share
# most of their clock path, left a quarter to a third fewer scan inputs under the margin.
proc ::wcb_scan_order::order_group {units x y window} {
  if {![llength $units]} {
    return {}
  }
  set clusters {}
  set low ""
  set high ""
  foreach unit $units {
    dict lappend clusters [lindex $unit 2] $unit
    set unit_x [lindex $unit 3]
    set low [expr {$low eq "" ? $unit_x : min($low, $unit_x)}]
    set high [expr {$high eq "" ? $unit_x : max($high, $unit_x)}]
  }
  set window_count [expr {max(1, int(ceil(double($high - $low + 1) / $window)))}]
  set windows {}
  dict for {cluster members} $clusters {
    set centre [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 3}]] / double([llength $members])}]
    dict lappend windows [expr {min($window_count - 1, int(($centre - $low) / $window))}] $cluster
  }
  set sequence {}
  for {set i 0} {$i < $window_count} {incr i 2} {
    lappend sequence $i
  }
  for {set i [expr {$window_count - 1 - ($window_count % 2)}]} {$i > 0} {incr i -2} {
    lappend sequence $i
  }

  set ordered {}
  foreach index $sequence {
    if {![dict exists $windows $index]} {
      continue
    }
    foreach cluster [tree_order [dict get $windows $index] 0] {
      foreach unit [walk [dict get $clusters $cluster] $x $y] {
        lappend ordered $unit
        lassign [[lindex $unit 1] getLocation] x y
      }
    }
  }
  return $ordered
}

# Scan instance on a port net: the port's buffer
proc ::wcb_scan_order::port_buffer {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 973 "$port has no port buffer."
}

proc ::wcb_scan_order::edge {cluster} {
  return [lindex [split $cluster ,] end]
}

proc ::wcb_scan_reorder {margin {chain_list ""}} {
  ::wcb_scan_order::reorder $margin $chain_list
}

proc ::wcb_scan_order::reorder {margin chain_list} {
  variable chain_count
  variable corners
  variable cluster_of
  variable late
  variable flop_early
  variable flop_late
  variable path
  variable root_path
  variable node_spread
  variable shared_cache
  variable tolerance
  variable window_width
  foreach name {cluster_of late flop_early flop_late path root_path node_spread shared_cache tolerance} {
    array unset $name
  }

  if {$chain_list eq ""} {
    set chain_list $::env(RESULTS_DIR)/scan_chains.json
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Previous chain list
  if {[catch {open $chain_list} file]} {
    utl::error FLW 975 "Cannot read the chain list $chain_list."
  }
  set listed {}
  foreach line [split [read $file] \n] {
    if {[regexp {"chain": (\d+), "clock": "(\w+)",.*"length": (\d+), "cells": \[(.*)\]} $line -> index clock length cells]} {
      set names {}
      foreach name [split [string map {{", "} \x1f} $cells] \x1f] {
        dict set names [string trim $name {"}] 1
      }
      dict set listed $index [list $clock $length $names]
    }
  }
  close $file
  if {[dict size $listed] != $chain_count} {
    utl::error FLW 975 "$chain_list lists [dict size $listed] chains, not $chain_count."
  }

  # Chains in the database, against the list
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set chains {}
  set traced 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set flops [trace_chain $block $index]
    lassign [dict get $listed $index] listed_clock listed_length listed_names
    if {[llength $flops] != $listed_length} {
      utl::error FLW 975 "Scan chain $index has [llength $flops] flops, and $chain_list lists $listed_length."
    }
    foreach inst $flops {
      if {![dict exists $listed_names [string map {\\\[ \[ \\\] \]} [$inst getName]]]} {
        utl::error FLW 975 "Scan chain $index holds [$inst getName], which $chain_list does not list in it."
      }
    }

    # Clock latency of each flop's active edge, and the path above its leaf
    set domain ""
    foreach inst $flops {
      set edge [expr {[regexp {^SDFL} [[$inst getMaster] getName]] ? "fall" : "rise"}]
      set latency [latency "[$inst getName]/CLK" $edge]
      if {![dict size $latency]} {
        utl::error FLW 974 "No propagated clock reaches [$inst getName]/CLK."
      }
      set functional {}
      foreach key [dict keys $latency] {
        if {[lindex $key 0] in {clk_fab clk_link} && [lindex $key 0] ni $functional} {
          lappend functional [lindex $key 0]
        }
      }
      if {[llength $functional] != 1 || $functional ne $listed_clock} {
        utl::error FLW 974 "Scan chain $index on $listed_clock holds [$inst getName], clocked by\
          [expr {[llength $functional] ? [join $functional { and }] : {no functional clock}}]."
      }
      set domain $functional

      set cluster "[[[$inst findITerm CLK] getNet] getName],$edge"
      set cluster_of($inst) $cluster
      foreach corner $corners {
        set flop_early($inst,$corner) [dict get $latency [list $domain $corner min]]
        set flop_late($inst,$corner) [dict get $latency [list $domain $corner max]]
        if {![info exists late($cluster,$corner)] || $flop_late($inst,$corner) > $late($cluster,$corner)} {
          set late($cluster,$corner) $flop_late($inst,$corner)
        }
      }
      if {[info exists path($cluster)]} {
        continue
      }
      set path($cluster) [clock_path [[$inst findITerm CLK] getNet]]
      set root_path($cluster) [lreverse $path($cluster)]
      foreach pin $path($cluster) {
        if {[info exists node_spread($pin,$edge,fast)]} {
          continue
        }
        set node_latency [latency $pin $edge]
        foreach corner $corners {
          set node_spread($pin,$edge,$corner) [expr {[dict get $node_latency [list $domain $corner max]]
            - [dict get $node_latency [list $domain $corner min]]}]
        }
      }
    }
    lappend chains [list $index $domain $flops]
    incr traced [llength $flops]
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$traced != $scan_flops} {
    utl::error FLW 975 "The chains hold $traced of the $scan_flops scan flops."
  }

  # Synchronizers
  # A first stage is followed directly by its own second stage. The stitch pairs them, but up to
  # release 1.0 it missed every bus synchronizer, so a second stage could sit in another chain of
  # its domain. Such a second stage moves to its first stage's chain, and the flop of that chain
  # nearest to it takes its place, so that every chain keeps its length.
  set register_of {}
  set chain_of {}
  foreach chain $chains {
    foreach inst [lindex $chain 2] {
      dict set register_of [regsub {\$.*$} [string map {\\\[ \[ \\\] \]} [$inst getName]] {}] $inst
      dict set chain_of $inst [lindex $chain 0]
    }
  }
  set second_stage {}
  dict for {register inst} $register_of {
    if {![regexp {^(.*)\.first_stage(\[\d+\])?$} $register -> wrapper bit]} {
      continue
    }
    foreach name [list "$wrapper.q$bit" "$wrapper.reset"] {
      if {[dict exists $register_of $name]} {
        dict set second_stage $inst [dict get $register_of $name]
      }
    }
    if {![dict exists $second_stage $inst]} {
      utl::error FLW 976 "No second stage found for [$inst getName]."
    }
    if {[edge $cluster_of($inst)] ne [edge $cluster_of([dict get $second_stage $inst])]} {
      utl::error FLW 976 "[$inst getName] and its second stage switch on different clock edges."
    }
  }
  set stages [concat [dict keys $second_stage] [dict values $second_stage]]
  dict for {first second} $second_stage {
    set home [dict get $chain_of $first]
    set away [dict get $chain_of $second]
    if {$home == $away} {
      continue
    }
    lassign [$second getLocation] second_x second_y
    set swap ""
    foreach inst [lindex $chains $home 2] {
      if {$inst in $stages || [edge $cluster_of($inst)] ne [edge $cluster_of($second)]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $second_x) + abs($y - $second_y)}]
      if {$swap eq "" || $distance < $swap_distance} {
        set swap $inst
        set swap_distance $distance
      }
    }
    if {$swap eq ""} {
      utl::error FLW 976 "No flop of chain $home can take the place of [$second getName] in chain $away."
    }
    set home_flops [lindex $chains $home 2]
    set away_flops [lindex $chains $away 2]
    lset chains $home 2 [lreplace $home_flops [lsearch -exact $home_flops $swap] [lsearch -exact $home_flops $swap] $second]
    lset chains $away 2 [lreplace $away_flops [lsearch -exact $away_flops $second] [lsearch -exact $away_flops $second] $swap]
    dict set chain_of $second $home
    dict set chain_of $swap $away
    utl::report "[$second getName] joins its first stage in chain $home, and [$swap getName] takes its place in chain $away."
  }

  # New order
  # A unit is a flop, or a first stage with its second stage, as {first last cluster x y}.
  set window [expr {$window_width * $dbu}]
  set seconds [dict values $second_stage]
  set orders {}
  foreach chain $chains {
    lassign $chain index domain flops
    set groups {fall {} rise {}}
    foreach inst $flops {
      if {$inst in $seconds} {
        continue
      }
      set last [expr {[dict exists $second_stage $inst] ? [dict get $second_stage $inst] : $inst}]
      lassign [$inst getLocation] x y
      dict lappend groups [edge $cluster_of($inst)] [list $inst $last $cluster_of($inst) $x $y]
    }
    lassign [[port_buffer $block "scan_in\[$index\]"] getLocation] x y
    set cells {}
    foreach edge {fall rise} {
      foreach unit [order_group [dict get $groups $edge] $x $y $window] {
        lappend cells [lindex $unit 0]
        if {[lindex $unit 1] ne [lindex $unit 0]} {
          lappend cells [lindex $unit 1]
        }
        lassign [[lindex $unit 1] getLocation] x y
      }
    }
    if {[llength $cells] != [llength $flops]} {
      utl::error FLW 975 "Scan chain $index was ordered with [llength $cells] of its [llength $flops] flops."
    }
    lappend orders [list $index $domain $cells]
  }

  # Old hop buffers
  # The nets are kept by name, since destroying an instance or a net leaves its handle dangling.
  set old_nets {}
  foreach chain $chains {
    foreach inst [lindex $chain 2] {
      lappend old_nets [[[$inst findITerm SI] getNet] getName]
    }
    lappend old_nets [[[[port_buffer $block "scan_out\[[lindex $chain 0]\]"] findITerm A] getNet] getName]
  }
  set old_buffers 0
  foreach inst [$block getInsts] {
    if {[regexp {^scan_hop_(buffer|cts)_\d+$} [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr old_buffers
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }

  # Stitching
  # A hop of more than 40 um gets a buffer beside the flop that drives it, as in the stitch, and
  # here the hop to the scan_out buffer too.
  set hop_limit [expr {40 * $dbu}]
  set hop_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set hop_index 0
  set chain_lines {}
  set figures {}
  foreach order $orders {
    lassign $order index domain cells
    set source [port_buffer $block "scan_in\[$index\]"]
    set previous [[$source findITerm Y] getNet]
    set tail [[port_buffer $block "scan_out\[$index\]"] findITerm A]
    set wire 0
    set buffers 0
    foreach inst [concat $cells [list [$tail getInst]]] {
      set from_flop [regexp {^SDF} [[$source getMaster] getName]]
      set to_flop [regexp {^SDF} [[$inst getMaster] getName]]
      lassign [$source getLocation] source_x source_y
      lassign [$inst getLocation] x y
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      incr wire $distance
      if {$from_flop && $distance > $hop_limit} {
        while {[$block findInst scan_hop_cts_$hop_index] ne "NULL" || [$block findNet scan_hop_cts_net_$hop_index] ne "NULL"} {
          incr hop_index
        }
        set buffer [odb::dbInst_create $block $hop_master scan_hop_cts_$hop_index]
        set hop_net [odb::dbNet_create $block scan_hop_cts_net_$hop_index]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $hop_net
        $buffer setLocation $source_x $source_y
        $buffer setPlacementStatus PLACED
        set previous $hop_net
        incr hop_index
        incr buffers
      }
      set load [expr {$to_flop ? [$inst findITerm SI] : $tail}]
      if {[$load getNet] ne $previous} {
        $load disconnect
        $load connect $previous
      }
      if {$to_flop} {
        set previous [[$inst findITerm QN] getNet]
        set source $inst
      }
    }
    dict set figures $index [list $wire $buffers]

    set names {}
    foreach inst $cells {
      lappend names "\"[string map {\\\[ \[ \\\] \]} [$inst getName]]\""
    }
    lappend chain_lines [format {{"chain": %d, "clock": "%s", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "cells": [%s]}} \
      $index $domain $index $index [llength $cells] [join $names ", "]]
  }

  # Nets left without a load
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {!$loads} {
      odb::dbNet_destroy $net
      incr removed
    }
  }

  # Buffers left without a load
  # Removing a repair buffer of an old hop leaves the one in front of it without a load in turn.
  set dead_buffers 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        if {[llength [$output getBTerms]]} {
          continue
        }
        set loads 0
        foreach iterm [$output getITerms] {
          incr loads [$iterm isInputSignal]
        }
        if {$loads} {
          continue
        }
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr dead_buffers
      set again 1
    }
  }
  utl::info FLW 989 "Buffers left without a load by the new order removed: $dead_buffers."

  # Chain list for the shift simulation. Every scan flop inverts from SI to QN.
  set file [open $::env(RESULTS_DIR)/4_scan_chains.json w]
  puts $file "{\"inverting_cells\": true, \"chains\": \[\n  [join $chain_lines ",\n  "]\n\]}"
  close $file

  # Parasitics of the new nets
  estimate_parasitics -placement

  # Hold of the scan inputs, per corner
  set under {}
  foreach order $orders {
    foreach inst [lindex $order 2] {
      foreach corner $corners {
        set slack ""
        foreach timing_path [find_timing_paths -to [sta::find_pin "[$inst getName]/SI"] -path_delay min -corner $corner] {
          set path_slack [get_property $timing_path slack]
          set slack [expr {$slack eq "" ? $path_slack : min($slack, $path_slack)}]
        }
        set si_slack($inst,$corner) $slack
      }
      foreach corner $corners {
        if {$si_slack($inst,$corner) ne "" && $si_slack($inst,$corner) < $margin} {
          dict incr under [lindex $order 0]
          break
        }
      }
    }
  }

  # Allowed hold skew per hop
  # A hop inside one leaf has clock-to-Q and a short wire against the hold time. What that leaves
  # at zero skew, less the margin, is the skew that a hop may carry. The low 5% of the hops inside
  # a leaf on the new chains set it, at each corner.
  foreach corner $corners {
    set samples {}
    foreach order $orders {
      set flops [lindex $order 2]
      foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
        if {$cluster_of($launch) ne $cluster_of($capture)} {
          continue
        }
        if {$si_slack($capture,$corner) ne ""} {
          lappend samples [expr {$si_slack($capture,$corner) + [skew $launch $capture $corner]}]
        }
      }
    }
    if {[llength $samples] < 100} {
      utl::error FLW 976 "Only [llength $samples] hops inside a leaf are timed at $corner."
    }
    set zero_skew [lindex [lsort -real $samples] [expr {[llength $samples] / 20}]]
    set tolerance($corner) [expr {$zero_skew - $margin}]
    utl::info FLW 977 [format "Hold at %s: %.1f ps at zero skew (%d hops inside a leaf), so a hop may\
      carry %.1f ps of skew with the %g ps margin." $corner $zero_skew [llength $samples] $tolerance($corner) $margin]
  }

  # Summary
  set totals {later 0 under 0 wire 0 buffers 0}
  foreach order $orders {
    lassign $order index domain cells
    lassign [dict get $figures $index] wire buffers
    set later_hops 0
    set clusters {}
    foreach launch [lrange $cells 0 end-1] capture [lrange $cells 1 end] {
      if {[edge $cluster_of($launch)] eq [edge $cluster_of($capture)]} {
        incr later_hops [later $launch $capture]
      }
    }
    foreach inst $cells {
      dict set clusters $cluster_of($inst) 1
    }
    set under_margin [expr {[dict exists $under $index] ? [dict get $under $index] : 0}]
    dict incr totals later $later_hops
    dict incr totals under $under_margin
    dict incr totals wire $wire
    dict incr totals buffers $buffers
    utl::info FLW 978 [format "Chain %d on %s: %d flops in %d leaf clusters, %d hops to a later leaf, %d scan\
      inputs under the margin, scan wire %.0f um, hop buffers %d." $index $domain [llength $cells] \
      [dict size $clusters] $later_hops $under_margin [expr {$wire / double($dbu)}] $buffers]
  }
  utl::info FLW 979 [format "Scan chains reordered: %d hops to a later leaf, %d scan inputs under the margin,\
    scan wire %.0f um, %d hop buffers in place of %d, %d other nets removed." [dict get $totals later] \
    [dict get $totals under] [expr {[dict get $totals wire] / double($dbu)}] [dict get $totals buffers] \
    $old_buffers $removed]
}
