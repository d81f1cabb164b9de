# Port slacks with and without on-chip variation, for the early and late timing views

# write_timing_model ignores set_timing_derate and gives an output one clock-to-output for its
# earliest and latest paths, so we measure every port arc of the model (VIEW_MODEL) here and let
# view_ocv.py move its tables. Port delays are 0 from the clock port's edge and the clocks carry
# no uncertainty, as in the model, because the top level adds its own.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The mode without its port budgets, whose delays refer to a register's clock pin and can't be
# replaced. The driving cell stays out, as in the model.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set sdc [open $::env(VIEW_SDC)]
set kept {}
set dropped 0
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*source\s+\S*_ports\.sdc\s*$} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
close $sdc
if {$dropped != 1} {
  utl::error FLW 985 "$::env(VIEW_SDC) sources [expr {$dropped}] port-budget files, not one."
}
eval [join $kept "\n"]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}

# Each port's clock as the model relates it
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] $clock
  }
}
set model [open $::env(VIEW_MODEL)]
set port ""
set related {}
foreach line [split [read $model] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set port $name
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock_port]} {
    if {![dict exists $clock_of_port $clock_port]} {
      utl::error FLW 986 "$port is related to $clock_port, which carries no clock."
    }
    dict lappend related $port $clock_port
  }
}
close $model

# A port related to several clocks (a reset into both domains) is measured once for each, in
# passes with one delay a port.
set passes 0
dict for {name clock_ports} $related {
  dict set related $name [lsort -unique $clock_ports]
  set passes [expr {max($passes, [llength [dict get $related $name]])}]
}

proc set_port_delays {related pass command} {
  global clock_of_port
  set count 0
  dict for {name clock_ports} $related {
    if {$pass >= [llength $clock_ports]} {
      continue
    }
    set clock [dict get $clock_of_port [lindex $clock_ports $pass]]
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    if {$command eq "set"} {
      set_${side}_delay 0 -clock $clock $port
    } else {
      unset_${side}_delay -clock $clock $port
    }
    incr count
  }
  return $count
}

# Slack at each port, in the SDC's units, with the mode's derates and then without
set out [open $::env(VIEW_OCV) w]
puts $out "state,port,direction,clock_port,clock,period,slack_max_rise,slack_max_fall,slack_min_rise,slack_min_fall"
set measured 0
foreach state {derated nominal} {
  if {$state eq "nominal"} {
    unset_timing_derate
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    incr measured [set_port_delays $related $pass set]
    dict for {name clock_ports} $related {
      if {$pass >= [llength $clock_ports]} {
        continue
      }
      set port [get_ports $name]
      set clock_port [lindex $clock_ports $pass]
      set clock [dict get $clock_of_port $clock_port]
      set row [list $state $name [get_property $port direction] $clock_port [get_name $clock] \
        [get_property $clock period]]
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend row [get_property $port $property]
      }
      puts $out [join $row ","]
    }
    set_port_delays $related $pass unset
  }
}
close $out
utl::info FLW 988 "$::env(VIEW_OCV): [expr {$measured / 2}] port arcs measured with and without on-chip variation."
