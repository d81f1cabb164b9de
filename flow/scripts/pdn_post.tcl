# M7 reservation
# Signal routing is blocked over the band that pdn.tcl chose, between its straps, so the free
# tracks there stay free for the top-level link bundle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
lassign $::wcb_m7_band band_x0 band_x1
set band_x0 [expr {round($band_x0 * $dbu)}]
set band_x1 [expr {round($band_x1 * $dbu)}]
set die_y0 [[$block getDieArea] yMin]
set die_y1 [[$block getDieArea] yMax]

set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box xMax] > $band_x0 && [$box xMin] < $band_x1} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set straps [lsort -unique -integer -index 0 $straps]

set x $band_x0
set blockages 0
foreach strap $straps {
  lassign $strap x0 x1
  if {$x0 > $x} {
    odb::dbObstruction_create $block $m7 $x $die_y0 $x0 $die_y1
    incr blockages
  }
  set x [expr {max($x, $x1)}]
}
if {$x < $band_x1} {
  odb::dbObstruction_create $block $m7 $x $die_y0 $band_x1 $die_y1
  incr blockages
}
utl::info FLW 931 "M7 band blocked for signals in $blockages pieces around [llength $straps] straps."
