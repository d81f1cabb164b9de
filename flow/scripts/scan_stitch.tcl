# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set chain_count 16

# Functional clock of a clock net
# The trace runs back through clock gates and buffers to a wcb_clock_mux, whose A1 input is the
# functional clock, and on to the clock port.
proc functional_clock {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 930 "Clock net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^ICG}                 { set net [[$inst findITerm CLK] getNet] }
      {^AO22x2_ASAP7_75t_SL} { set net [[$inst findITerm A1] getNet] }
      {^(BUF|INV|CKINV)}     { set net [[$inst findITerm A] getNet] }
      default {
        utl::error FLW 931 "Clock net [$net getName] is driven by $master [$inst getName]."
      }
    }
  }
}

# Scan flops by domain
set clocks {}
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clocks $clock_net]} {
    dict set clocks $clock_net [functional_clock $clock_net]
  }
  set domain [dict get $clocks $clock_net]
  if {$domain ni {clk_fab clk_link}} {
    utl::error FLW 932 "Scan flop [$inst getName] is clocked from $domain."
  }
  dict lappend flops $domain [list $inst [expr {$edge eq "L"}]]
}

# Synchronizers
# A chain that passes through a synchronizer goes from its first stage straight to its own
# second stage, so the scan path adds no load to a stage that can go metastable, and no chain
# ends on a first stage. Register names are matched without the database's escapes before bus
# brackets, which hid every bus synchronizer from the match up to release 1.0.
set by_register {}
foreach flop [concat {*}[dict values $flops]] {
  set inst [lindex $flop 0]
  dict set by_register [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
}
set second_stage {}
dict for {register inst} $by_register {
  if {![regexp {^(.*)\.first_stage(\[\d+\])?$} $register -> wrapper bit]} {
    continue
  }
  foreach name [list "$wrapper.q$bit" "$wrapper.reset"] {
    if {[dict exists $by_register $name]} {
      dict set second_stage $inst [dict get $by_register $name]
    }
  }
  if {![dict exists $second_stage $inst]} {
    utl::error FLW 933 "No second stage found for [$inst getName]."
  }
}
set paired [dict values $second_stage]

# Chains per domain, split so that the longest chain is as short as it can be. clk_fab takes the
# lower indices, whose pins are on the south part of the west edge, near its logic.
set fab_count [llength [dict get $flops clk_fab]]
set link_count [llength [dict get $flops clk_link]]
set best_length $fab_count
for {set chains_link 1} {$chains_link < $chain_count} {incr chains_link} {
  set longest [expr {max(int(ceil(double($fab_count) / ($chain_count - $chains_link))),
                         int(ceil(double($link_count) / $chains_link)))}]
  if {$longest < $best_length} {
    set best_length $longest
    set link_chains $chains_link
  }
}
set domain_chains [dict create clk_fab [expr {$chain_count - $link_chains}] clk_link $link_chains]

# Order within a chain
# Falling-edge flops come first, so that shifting never passes a bit from a rising-edge flop to
# a falling-edge one in the same cycle. Each group runs east along the lower half of its band
# and back west along the upper half, and the chain ends near its pins.
proc serpentine {units} {
  if {![llength $units]} {
    return {}
  }
  set by_height [lsort -real -index 2 $units]
  set half [expr {[llength $by_height] / 2}]
  set lower [lsort -real -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange $by_height $half end]]
  return [concat $lower $upper]
}

set chains {}
set index 0
foreach domain {clk_fab clk_link} {
  set units {}
  foreach flop [dict get $flops $domain] {
    lassign $flop inst falling
    if {$inst in $paired} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend units [list $inst $x $y $falling]
  }
  set units [lsort -real -index 2 $units]
  set bands [dict get $domain_chains $domain]
  set band_size [expr {double([llength $units]) / $bands}]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {round($band * $band_size)}]
    set last [expr {round(($band + 1) * $band_size) - 1}]
    set falling_units {}
    set rising_units {}
    foreach unit [lrange $units $first $last] {
      if {[lindex $unit 3]} {
        lappend falling_units $unit
      } else {
        lappend rising_units $unit
      }
    }
    set cells {}
    foreach unit [concat [serpentine $falling_units] [serpentine $rising_units]] {
      set inst [lindex $unit 0]
      lappend cells $inst
      if {[dict exists $second_stage $inst]} {
        lappend cells [dict get $second_stage $inst]
      }
    }
    lappend chains [list $index $domain $cells]
    incr index
  }
}

# Port buffers
# Global placement buffered every port that had a load or a driver other than a tie. scan_in
# was still unread then and scan_out tied low, so those get their buffers here and the ties go.
# An input gives the net behind its buffer, an output the input pin of its buffer.
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      return [expr {$input ? [[$inst findITerm Y] getNet] : [$inst findITerm A]}]
    }
    if {[regexp {^TIE} $master]} {
      odb::dbInst_destroy $inst
    }
  }

  set name [string map {[ _ ] {}} [$bterm getName]]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${name}_buffered]
  if {$input} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner
    return $inner
  }
  [$buffer findITerm Y] connect $port_net
  return [$buffer findITerm A]
}

# Stitching
set scan_enable [port_buffer [$block findBTerm scan_en]]
foreach flop [concat {*}[dict values $flops]] {
  [[lindex $flop 0] findITerm SE] connect $scan_enable
}

# Long hops
# A hop of more than 40 um gets a buffer beside the flop that drives it, so that the flop's net
# keeps only its functional loads and the long scan wire has a driver of its own. A band's
# falling-edge flops come first in its chain, and where they sit together at one end, the hop
# to the first rising-edge flop crossed 100 um of a functional net and missed the slew limit at
# SS (run freeze-3).
set hop_limit [expr {40 * [$block getDbUnitsPerMicron]}]
set hop_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set hop_buffers 0

set chain_list {}
foreach chain $chains {
  lassign $chain index domain cells
  set previous [port_buffer [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $cells {
    set source [$previous getFirstOutput]
    if {$source ne "NULL" && [regexp {^SDF} [[[$source getInst] getMaster] getName]]} {
      lassign [[$source getInst] getLocation] source_x source_y
      lassign [$inst getLocation] x y
      if {abs($source_x - $x) + abs($source_y - $y) > $hop_limit} {
        set buffer [odb::dbInst_create $block $hop_master scan_hop_buffer_$hop_buffers]
        set hop_net [odb::dbNet_create $block scan_hop_$hop_buffers]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $hop_net
        $buffer setLocation $source_x $source_y
        $buffer setPlacementStatus PLACED
        set previous $hop_net
        incr hop_buffers
      }
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  set tail [port_buffer [$block findBTerm "scan_out\[$index\]"]]
  $tail connect $previous

  # Names as the netlist writes them, without the database's escapes before bus brackets
  set names {}
  foreach inst $cells {
    lappend names "\"[string map {\\\[ \[ \\\] \]} [$inst getName]]\""
  }
  lappend chain_list [format {{"chain": %d, "clock": "%s", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "cells": [%s]}} \
    $index $domain $index $index [llength $cells] [join $names ", "]]
  utl::info FLW 934 "Chain $index on $domain: [llength $cells] flops."
}

utl::info FLW 935 "$hop_buffers scan hops over 40 um buffered."

# Chain list for the shift simulation. Every scan flop inverts from SI to QN.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $chain_file "{\"inverting_cells\": true, \"chains\": \[\n  [join $chain_list ",\n  "]\n\]}"
close $chain_file
