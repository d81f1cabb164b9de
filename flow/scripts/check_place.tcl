# Checks at the end of placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set sdc $::env(WCB_CHECK_SDC)
set faults 0

# Names
# Any warning while the SDC is read counts as a fault, above all a pattern that matches nothing.
set ::sdc_warnings 0
rename ::sta::sta_warn ::sta::sta_warn_as_read
proc ::sta::sta_warn {id msg} {
  incr ::sdc_warnings
  ::sta::sta_warn_as_read $id $msg
}
read_sdc $sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_as_read ::sta::sta_warn
if {$::sdc_warnings} {
  utl::warn FLW 950 "$sdc gave $::sdc_warnings warnings."
  incr faults
}

# Constrained ports, registers and endpoints
# With scan_en held high, OpenSTA passes no clock edge through the clock gates, so in shift mode
# the registers behind them and their paths look unconstrained. Sign-off times them, and this
# check leaves out unconstrained endpoints in that mode only.
set endpoints_checked [expr {[file tail $sdc] ne "shift.sdc"}]
foreach item [sta::check_timing_cmd 1 1 0 1 $endpoints_checked 1 1] {
  utl::warn FLW 951 "$sdc: [lindex $item 0] [lrange $item 1 10]"
  incr faults
}

if {[env_var_equals WCB_CHECK_LAYOUT 1]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Placement
  if {[catch {check_placement -verbose} message]} {
    utl::warn FLW 952 "Placement: $message"
    incr faults
  }

  # Supplies
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      utl::warn FLW 953 "Power grid $net: $message"
      incr faults
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::warn FLW 954 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
        incr faults
      }
    }
  }

  # Macros: fixed, inside the core, on the manufacturing grid, clear of each other, and with
  # their signal pins on the tracks of M4
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set m4 [[ord::get_db_tech] findLayer M4]
  lassign [[$block findTrackGrid $m4] getGridY] track_y0 track_y1
  set track_pitch [expr {$track_y1 - $track_y0}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::warn FLW 955 "Macro $name is [$inst getPlacementStatus]."
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 956 "Macro $name leaves the core."
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      utl::warn FLW 957 "Macro $name is off the manufacturing grid."
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
          && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        utl::warn FLW 958 "Macros $name and [$other getName] overlap."
        incr faults
      }
    }
    lappend macros $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($centre - $track_y0) % $track_pitch} {
        utl::warn FLW 959 "Pin $name/[[$iterm getMTerm] getName] is off the M4 tracks."
        incr faults
        break
      }
    }
  }
}

if {$faults} {
  utl::error FLW 960 "$faults faults at the end of placement ($sdc)."
}
utl::info FLW 961 "Placement checks passed for $sdc."
