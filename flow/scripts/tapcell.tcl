# Tap and end cells

# Row pieces narrower than 4 um, left between the backs of two macros, are removed, and every
# row ends in a tap cell.
set tap_distance 25
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width 4.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# Keep-outs around the macros
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Taps by row
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# Every row lies in the core and clear of the keep-outs, and no point of it is further than
# the tap distance from a tap in the same row.
set faults 0
set reach [expr {round($tap_distance * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    utl::warn FLW 920 "Row [$row getName] leaves the core."
    incr faults
  }
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      utl::warn FLW 921 "Row [$row getName] enters a macro keep-out."
      incr faults
    }
  }
  set row_taps {}
  foreach x [expr {[dict exists $taps $y0] ? [dict get $taps $y0] : {}}] {
    if {$x >= $x0 && $x <= $x1} {
      lappend row_taps $x
    }
  }
  set row_taps [lsort -integer $row_taps]
  if {![llength $row_taps]} {
    utl::warn FLW 922 "Row [$row getName] has no tap."
    incr faults
    continue
  }
  set distances [list [expr {[lindex $row_taps 0] - $x0}] [expr {$x1 - [lindex $row_taps end]}]]
  foreach left [lrange $row_taps 0 end-1] right [lrange $row_taps 1 end] {
    lappend distances [expr {($right - $left) / 2}]
  }
  if {[tcl::mathfunc::max {*}$distances] > $reach} {
    utl::warn FLW 922 "Row [$row getName] has cells beyond the tap distance."
    incr faults
  }
}
if {$faults} {
  utl::error FLW 923 "$faults row faults against the outline, the macros or the taps."
}
utl::info FLW 924 "[llength [$block getRows]] rows checked against the outline, the macros and the taps."
