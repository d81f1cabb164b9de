# Clock muxes at the centre of their trees

# The placer pulls each clock mux to the west edge, next to scan_clk and test_mode, so the tree
# would start there and span the whole width. We move each mux, with its select inverter, to the
# centre of the bounding box of the registers and macro clock pins that it clocks. Detailed
# placement legalises them.
proc ::clock_sinks_box {net} {
  set box {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(ICG|BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        continue
      }
      if {$box eq {}} {
        set box [list $x $y $x $y]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      }
    }
  }
  return $box
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach domain {fab link} {
  set mux [$block findInst u_${domain}_clock_mux.u_mux]
  set inverter [$block findInst u_${domain}_clock_mux.u_select_inv]
  if {$mux eq "NULL" || $inverter eq "NULL"} {
    utl::error FLW 930 "Clock mux of the $domain domain not found."
  }
  set box [::clock_sinks_box [[$mux findITerm Y] getNet]]
  if {$box eq {}} {
    utl::error FLW 931 "The $domain clock mux clocks nothing."
  }
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  $mux setLocation $x $y
  $inverter setLocation [expr {$x - [[$inverter getMaster] getWidth]}] $y
  utl::report [format "%s clock mux at %.1f, %.1f um, centre of sinks from %.1f, %.1f to %.1f, %.1f um" \
    $domain [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Clock port buffers
# Each clock port drives a long wire to its mux, and the scan clock one to both muxes, from the
# port's weak driving cell. A large SLVT buffer at each port keeps that wire out of the insertion
# delay, about 85 ps of it in shift mode before.
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set core [$block getCoreArea]
foreach port {clk_fab clk_link scan_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_port_$port]
  set buffered_net [odb::dbNet_create $block ${port}_buffered]
  $buffered_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffered_net
    }
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin_box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report [format "%s buffered at %.1f, %.1f um" $port [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
