# Clock-leaf ECO on the routed database

# The tree builder can leave a lone register on a trunk net, far from the trunk's driver, where
# the clock-pin slew breaks the 60 ps limit (freeze-11: u_egress.data_pending at 130 ps on
# clknet_1_0__leaf_link_clock_regs). Each register clocked straight from a net that also drives
# tree buffers gets a BUFx6f leaf buffer of its own, and only the nets that change are routed again.
# The buffer sits beside the trunk's driver, where the trunk's slew is still low: placed beside the
# register it took the slow slew of the trunk's far end, and the register's clock came 83.8 ps
# after the earliest clk_link sink against the 80 ps skew limit.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(WCB_ECO_START)
read_sdc $::env(WCB_ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_SL]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# Registers on trunk nets
set lone {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } elseif {[regexp {^BUF} $master]} {
      incr buffers
    }
  }
  set driver [$net getFirstOutput]
  if {$buffers > 0 && $driver ne "NULL" && [regexp {^clkbuf_\d+_\d+__f_} [[$driver getInst] getName]]} {
    foreach iterm $registers {
      lappend lone [list $net $iterm]
    }
  }
}
if {$lone eq {}} {
  utl::error FLW 990 "No register hangs on a trunk net, so the ECO has nothing to do."
}

# Leaf buffers
remove_fillers
set added {}
set changed {}
set index 0
foreach pair $lone {
  lassign $pair trunk clock_pin
  set register [$clock_pin getInst]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_eco_leaf_$index]
  set leaf [odb::dbNet_create $block clknet_eco_leaf_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  $clock_pin disconnect
  $clock_pin connect $leaf
  [$buffer findITerm Y] connect $leaf
  lassign [[[$trunk getFirstOutput] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report "[$register getName] moved from [$trunk getName] to its own leaf clkbuf_eco_leaf_$index"
  lappend added $buffer
  foreach net [list $trunk $leaf] {
    if {[lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
  }
  incr index
}

# Placement
# Every existing cell is locked, so the legalizer moves only the new buffers into free sites.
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
global_connect

# Routing of the changed nets
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
utl::report "[llength $added] leaf buffers added, [llength $changed] nets changed"

set listing [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
foreach net $changed {
  puts $listing [$net getName]
}
close $listing
set listing [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach cell $added {
  puts $listing [$cell getName]
}
close $listing
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
