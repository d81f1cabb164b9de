# Functional ECO on release 1.1's routed database: CTRL.DRAIN

# Every object is found by query around three registers of release 1.1 (u_regs.enable,
# u_flush_select.evict_mode and u_flush_select.count_evict) and the script stops when the structure
# it expects is not there. The equivalence check against the patched RTL's netlist proves the result.

package require json
package require json::write
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(WCB_ECO_START)
read_sdc $::env(WCB_ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set start_time [clock seconds]
set added {}

# Queries
# The register of that RTL name, whatever suffix synthesis gave it. Names may carry escapes.
proc ::one_inst {register} {
  set found {}
  set prefix "$register\$"
  set length [string length $prefix]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length $length $prefix [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 980 "[llength $found] registers are named $register, expected one."
  }
  return [lindex $found 0]
}

proc ::pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 981 "[$inst getName]/$pin is not connected."
  }
  return $net
}

proc ::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 982 "[$net getName] has no driving cell."
}

proc ::master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc ::expect_master {iterm pattern what} {
  if {![string match $pattern [::master_of $iterm]]} {
    utl::error FLW 983 "$what: [[$iterm getInst] getName] is [::master_of $iterm], expected $pattern."
  }
}

# The only load of a net that is a cell of the pattern, else an error
proc ::load_of {net pattern what} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match $pattern [::master_of $iterm]]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 984 "$what: [llength $found] loads of [$net getName] are $pattern, expected one."
  }
  return [lindex $found 0]
}

# New cells and nets
# Nets and cells have names of their own, since a netlist can't give a wire and a cell one name
proc ::new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] drain_$name]
}

proc ::new_cell {master name connections} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
  }
  lappend ::added $cell
  return $cell
}

proc ::move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Timing before the change, on the routed wires
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(WCB_ECO_SPEF)
}
set_propagated_clock [all_clocks]
set evict_mode [::one_inst u_flush_select.evict_mode]
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
set before_evict [get_property [get_pins [$evict_mode getName]/QN] slack_max]
utl::report [format "Before the ECO: setup %.2f ps, hold %.2f ps, through evict_mode %.2f ps" \
  $before_setup $before_hold $before_evict]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# Existing logic
# ENABLE's next state is OR3(write & hwdata[0], reset, AOI21(write_a, write_b, !enable)), where
# write_a & write_b select CTRL's write. The AOI21 is the only such load of ENABLE's QN.
set enable [::one_inst u_regs.enable]
set enable_qn [::pin_net $enable QN]
set keep_term [::load_of $enable_qn AOI21* "ENABLE's hold term"]
set keep_cell [$keep_term getInst]
set write_a [::pin_net $keep_cell A1]
set write_b [::pin_net $keep_cell A2]
set enable_next [::driver [::pin_net $enable D]]
::expect_master $enable_next OR3* "ENABLE's next state"
set reset {}
foreach pin {A B C} {
  set net [::pin_net [$enable_next getInst] $pin]
  set source [::driver $net]
  if {$net ne [::pin_net $keep_cell Y] && ![string match AND3* [::master_of $source]]} {
    lappend reset $net
  }
}
if {[llength $reset] != 1} {
  utl::error FLW 985 "ENABLE's next state has [llength $reset] reset terms, expected one."
}
set reset [lindex $reset 0]

# The reset's inverted net, behind the buffer and the inverter that give the true one
set reset_source [::driver $reset]
while {[string match BUF* [::master_of $reset_source]]} {
  set reset_source [::driver [::pin_net [$reset_source getInst] A]]
}
::expect_master $reset_source INV* "the reset's inverter"
set reset_n [::pin_net [$reset_source getInst] A]

# One of the two selects is AND3(valid, write, in_block), with write from an inverter on access_write's
# QN, and the other decodes block 0. That QN is the read select, and the others serve the read of
# CTRL too.
set access_write_qn [::pin_net [::one_inst u_regs.access_write] QN]
set read_terms {}
foreach select [list $write_a $write_b] other [list $write_b $write_a] {
  set source [::driver $select]
  if {![string match AND3* [::master_of $source]]} {
    continue
  }
  set terms {}
  foreach pin {A B C} {
    set net [::pin_net [$source getInst] $pin]
    set input [::driver $net]
    if {[string match INV* [::master_of $input]] && [::pin_net [$input getInst] A] eq $access_write_qn} {
      set net $access_write_qn
    }
    lappend terms $net
  }
  if {[lsearch -exact $terms $access_write_qn] >= 0} {
    set read_terms [concat $terms [list $other]]
  }
}
if {[llength $read_terms] != 4} {
  utl::error FLW 986 "Neither of CTRL's write selects takes access_write."
}

# hwdata[1] as the registers see it: the end of its chain of input and hold buffers
set hwdata [[$block findBTerm {ahb_hwdata[1]}] getNet]
while 1 {
  set next {}
  foreach iterm [$hwdata getITerms] {
    if {![$iterm isOutputSignal] && [string match BUF* [::master_of $iterm]]} {
      set next [::pin_net [$iterm getInst] Y]
    }
  }
  if {$next eq {}} {
    break
  }
  set hwdata $next
}

set hrdata [::one_inst {u_regs.ahb_hrdata[1]}]
set count_evict [::one_inst u_flush_select.count_evict]
set evict_qn [::pin_net $evict_mode QN]

# DRAIN register
# Same clock leaf, scan enable and cell as ENABLE. It joins ENABLE's chain right after ENABLE.
set chains [open $::env(WCB_ECO_CHAINS)]
set chain_list [json::json2dict [read $chains]]
close $chains
set enable_name [string map {\\ {}} [$enable getName]]
set after {}
foreach chain [dict get $chain_list chains] {
  set cells [dict get $chain cells]
  set position [lsearch -exact $cells $enable_name]
  if {$position >= 0} {
    set after [lindex $cells [expr {$position + 1}]]
    set chain_index [dict get $chain chain]
  }
}
if {$after eq {}} {
  utl::error FLW 987 "$enable_name is on no chain, or ends one."
}
set successor {}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $after} {
    set successor $inst
  }
}
set scan_in [::pin_net $successor SI]

set drain_qn [::new_net qn]
set drain_next [::new_net next]
set drain_flop [::new_cell [::master_of [$enable findITerm QN]] {u_regs.drain$_SDFFE_PP0P_} \
  [list CLK [::pin_net $enable CLK] SE [::pin_net $enable SE] SI $scan_in D $drain_next QN $drain_qn]]
::move_load [$successor findITerm SI] $drain_qn

# Write: next = !reset & (write ? hwdata[1] : drain)
set write_one [::new_net write_one]
set write_keep [::new_net write_keep]
::new_cell AND3x1_ASAP7_75t_L eco_drain_write_one [list A $write_a B $hwdata C $write_b Y $write_one]
::new_cell AOI21x1_ASAP7_75t_L eco_drain_write_keep [list A1 $write_b A2 $write_a B $drain_qn Y $write_keep]
::new_cell OA21x2_ASAP7_75t_L eco_drain_write [list A1 $write_one A2 $write_keep B $reset_n Y $drain_next]

# Read-back: bit 1 of the read data takes DRAIN on a read of CTRL
set drain [::new_net value]
set read_drain [::new_net read]
set hrdata_next [::new_net hrdata_next]
set hrdata_old [::pin_net $hrdata D]
::new_cell INVx1_ASAP7_75t_L eco_drain_value [list A $drain_qn Y $drain]
::new_cell AND5x1_ASAP7_75t_L eco_drain_read [list A [lindex $read_terms 0] B [lindex $read_terms 1] \
  C [lindex $read_terms 2] D [lindex $read_terms 3] E $drain Y $read_drain]
::new_cell OR2x2_ASAP7_75t_L eco_drain_hrdata [list A $hrdata_old B $read_drain Y $hrdata_next]
::move_load [$hrdata findITerm D] $hrdata_next

# Candidate term
# evict_mode's QN feeds the candidate logic in both polarities. AND with DRAIN's QN takes its place
# there, so that the logic sees evict_mode | drain. Scan inputs keep the flop's own output.
set candidate_n [::new_net candidate_n]
set moved 0
foreach iterm [$evict_qn getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
    continue
  }
  ::move_load $iterm $candidate_n
  incr moved
}
if {$moved == 0} {
  utl::error FLW 988 "evict_mode drives no candidate logic."
}
::new_cell AND2x2_ASAP7_75t_L eco_drain_candidate [list A $evict_qn B $drain_qn Y $candidate_n]

# Eviction count: P1's flag also needs a reserve to hold
set evict_true [::new_net evict_mode]
set count_next [::new_net count_next]
set count_old [::pin_net $count_evict D]
::new_cell INVx1_ASAP7_75t_L eco_drain_evict_mode [list A $evict_qn Y $evict_true]
::new_cell AND2x2_ASAP7_75t_L eco_drain_count [list A $count_old B $evict_true Y $count_next]
::move_load [$count_evict findITerm D] $count_next

utl::report "Added [llength $::added] cells, $moved candidate loads moved, DRAIN on chain $chain_index after $enable_name"

# Placement
# Each new cell starts at the centre of the pins it connects to. Every existing cell is locked, so
# the legalizer moves only the new ones, into the sites that the fill cells leave free.
remove_fillers
foreach cell $::added {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [lsearch -exact $::added $inst] < 0} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {$xs eq {}} {
    lassign [$enable getLocation] x y
  } else {
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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
set changed {}
foreach cell $::added {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $changed $net] < 0} {
      lappend changed $net
    }
  }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
utl::report "[llength $changed] nets changed"

set listing [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
foreach net $changed {
  puts $listing [$net getName]
}
close $listing
set listing [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach cell $::added {
  puts $listing [$cell getName]
}
close $listing

# New endpoints on global-route estimates
# A hold miss here would stay after routing: the final stage's swaps can't slow a step from a QN
# straight into the next flop. The script stops when an endpoint that the change touched has less
# hold slack than the flow's margin (the scan margin at a scan input).
estimate_parasitics -global_routing
set endpoints [list [$drain_flop getName]/D [$drain_flop getName]/SI [$successor getName]/SI \
  [$hrdata getName]/D [$count_evict getName]/D]
set hold_cells {}
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set margin [expr {[string match */SI $endpoint] ? $::env(WCB_SCAN_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  utl::report [format "Estimated at %s: setup %.1f ps, hold %.1f ps (margin %s)" $endpoint $setup $hold $margin]
  if {$hold < $margin} {
    lappend hold_cells $endpoint
  }
}
set through [get_property [get_pins eco_drain_candidate/Y] slack_max]
utl::report [format "Estimated through the candidate term: setup %.1f ps" $through]

if {$hold_cells ne {}} {
  utl::error FLW 989 "Hold under the margin at $hold_cells: the ECO has no hold cell for it."
}
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# Chain list with DRAIN in its place, for the shift simulation
set chains_out {}
foreach chain [dict get $chain_list chains] {
  set cells [dict get $chain cells]
  if {[dict get $chain chain] == $chain_index} {
    set cells [linsert $cells [expr {[lsearch -exact $cells $enable_name] + 1}] \
      [string map {\\ {}} [$drain_flop getName]]]
  }
  set names {}
  foreach name $cells {
    lappend names [json::write string $name]
  }
  lappend chains_out [json::write object chain [dict get $chain chain] \
    clock [json::write string [dict get $chain clock]] \
    scan_in [json::write string [dict get $chain scan_in]] \
    scan_out [json::write string [dict get $chain scan_out]] \
    length [llength $cells] cells [json::write array {*}$names]]
}
set chains [open $::env(RESULTS_DIR)/4_scan_chains.json w]
puts $chains [json::write object inverting_cells [expr {[dict get $chain_list inverting_cells] ? "true" : "false"}] \
  chains [json::write array {*}$chains_out]]
close $chains

utl::report [format "ECO edits and placement done in %d s" [expr {[clock seconds] - $start_time}]]
