# Floorplan of the bridge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Register file macros, by master and by role
set data_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_buffer_data_(\d)\.} $name -> lane]} {
    dict set data_macros $lane $inst
  } elseif {[regexp {^u_buffer_mask\.} $name]} {
    set mask_macro $inst
  } elseif {[regexp {^u_order_table\.} $name]} {
    set order_macro $inst
  } else {
    utl::error FLW 910 "Register file $name has no place in the floorplan."
  }
}
if {[dict size $data_macros] != 8 || ![info exists mask_macro] || ![info exists order_macro]} {
  utl::error FLW 911 "Expected eight data macros, the mask macro and the order table."
}

set master [$mask_macro getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Row of the nine combining macros
# Macros stand in pairs around a shared pin channel: the west one turned R180 (pins east), the
# east one mirrored MX (pins west), so both have read data at the north end. The mask macro,
# whose enables reach every lane, stands alone in the middle with its own channel. The south-east
# corner is kept for the AHB pins and registers.
set channel 14.0
set halo $::env(MACRO_ROWS_HALO_X)
set back_gap_min [expr {2 * $halo}]
set ahb_reserve 16.0
set units [list \
  [list [dict get $data_macros 0] [dict get $data_macros 1]] \
  [list [dict get $data_macros 2] [dict get $data_macros 3]] \
  [list $mask_macro] \
  [list [dict get $data_macros 4] [dict get $data_macros 5]] \
  [list [dict get $data_macros 6] [dict get $data_macros 7]]]

set units_width 0.0
foreach unit $units {
  set units_width [expr {$units_width + [llength $unit] * $macro_width + $channel}]
}
set row_budget [expr {$core_x1 - $core_x0 - $ahb_reserve}]
set back_gap [expr {($row_budget - $units_width) / ([llength $units] - 1)}]
if {$back_gap < $back_gap_min} {
  utl::error FLW 912 [format "The macro row needs %.2f um and the core gives %.2f um." \
    [expr {$units_width + ([llength $units] - 1) * $back_gap_min + $ahb_reserve}] \
    [expr {$core_x1 - $core_x0}]]
}

# The row sits north of centre, because the fabric side holds most of the logic. The north
# band is as tall as the order table with its keep-out and a margin, and the link logic
# fills it around the order table.
set north_band [expr {$macro_height + 2 * $halo + 2.0}]
set row_y [expr {$core_y1 - $north_band - $macro_height}]
if {$row_y - $core_y0 < $north_band} {
  utl::error FLW 913 "The core is too short for the macro row and the order table."
}

# Pins on M4 lie on its tracks (pitch 0.048, offset 0.012), and their access from M5 on that
# layer's tracks, so each macro is put where its own pin pattern meets both grids.
proc on_grid {value pitch offset {rounding round}} {
  set steps [tcl::mathfunc::$rounding [expr {($value - $offset) / $pitch}]]
  return [format %.3f [expr {$offset + $steps * $pitch}]]
}

proc place_register_file {inst x y orientation} {
  # Mirrored about x, the pins land 0.008 off the row's grid, and turned, 0.016 off the column's.
  set y [on_grid $y 0.048 [expr {$orientation in {MX R180} ? 0.008 : 0.0}] ceil]
  set x [on_grid $x 0.048 [expr {$orientation in {MY R180} ? 0.016 : 0.0}] ceil]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

set x $core_x0
set pin_spans {}
foreach unit $units {
  lassign $unit west east
  set west_xy [place_register_file $west $x $row_y R180]
  set channel_x0 [expr {[lindex $west_xy 0] + $macro_width}]
  set channel_x1 [expr {$channel_x0 + $channel}]
  if {$east ne ""} {
    set east_xy [place_register_file $east $channel_x1 $row_y MX]
    set unit_x1 [expr {[lindex $east_xy 0] + $macro_width}]
    set middle [expr {($channel_x0 + $channel_x1) / 2}]
    lappend pin_spans [list [lindex $west_xy 0] $middle] [list $middle $unit_x1]
  } else {
    set unit_x1 $channel_x1
    set centre_span [list [lindex $west_xy 0] $unit_x1]
  }
  set x [expr {$unit_x1 + $back_gap}]
}
set row_x1 [expr {$x - $back_gap}]
set row_y [lindex $west_xy 1]
set row_top [expr {$row_y + $macro_height}]

# Keep-outs
# Rows are cut around every macro by the tap cell step. The gaps between the backs of two
# macros are too narrow for a useful row, so they are blocked outright.
set row_boxes {}
foreach inst [concat [dict values $data_macros] $mask_macro] {
  set box [$inst getBBox]
  lappend row_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set row_boxes [lsort -real -index 0 $row_boxes]
set back_gaps {}
foreach west [lrange $row_boxes 0 end-1] east [lrange $row_boxes 1 end] {
  set gap_x0 [lindex $west 1]
  set gap_x1 [lindex $east 0]
  if {$gap_x1 - $gap_x0 < $channel / 2} {
    create_blockage -region [list $gap_x0 $row_y $gap_x1 $row_top]
    lappend back_gaps [list $gap_x0 $gap_x1]
  }
}

# Order table in the north band, over the backs of the macros west of the mask macro, so that
# no channel is capped. Its pins face east, toward the header pins and the mask channel.
lassign [lindex $back_gaps 1] gap_x0 gap_x1
set order_x [expr {($gap_x0 + $gap_x1 - $macro_width) / 2}]
set order_y [expr {($row_top + $core_y1 - $macro_height) / 2}]
place_register_file $order_macro $order_x $order_y R180

# Pins
# Each data lane has its 64 fab_data pins under its own macro, from the macro's back to the
# middle of its channel, and its 64 link_data pins above it. Control and header pins take the
# span of the mask macro and its channel, widened by half a gap on each side.
proc place_pin_row {names layer edge from to} {
  set block [ord::get_db_block]
  set die_height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      south { set location [list [on_grid $along 0.048 0.012] 0.05] }
      north { set location [list [on_grid $along 0.048 0.012] [expr {$die_height - 0.05}]] }
      west  { set location [list 0.05 [on_grid $along 0.048 0.012]] }
    }
    set size [expr {$edge eq "west" ? {0.1 0.024} : {0.024 0.1}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus {name msb lsb} {
  set bits {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

for {set lane 0} {$lane < 8} {incr lane} {
  lassign [lindex $pin_spans $lane] span_x0 span_x1
  set msb [expr {64 * $lane + 63}]
  set lsb [expr {64 * $lane}]
  place_pin_row [bus fab_data $msb $lsb] M5 south $span_x0 $span_x1
  place_pin_row [bus link_data $msb $lsb] M5 north $span_x0 $span_x1
}

set centre_x0 [expr {[lindex $centre_span 0] - $back_gap / 2}]
set centre_x1 [expr {[lindex $centre_span 1] + $back_gap / 2}]
set fabric_control [concat fab_valid [bus fab_be 63 0] [bus fab_addr 39 0] [bus fab_stream 5 0] \
  [bus fab_core 5 0] fab_fence fab_ready clk_fab rst_fab_n fab_fence_done fab_fence_error \
  [bus fab_fence_stream 5 0] [bus fab_fence_seq 15 0] [bus fab_fence_lines 15 0]]
place_pin_row $fabric_control M5 south $centre_x0 $centre_x1
set link_control [concat link_valid [bus link_header 63 0] clk_link rst_link_n link_credit]
place_pin_row $link_control M5 north $centre_x0 $centre_x1

set ahb [concat ahb_hsel [bus ahb_haddr 11 0] [bus ahb_htrans 1 0] ahb_hwrite [bus ahb_hsize 2 0] \
  ahb_hready ahb_hreadyout ahb_hresp [bus ahb_hwdata 31 0] [bus ahb_hrdata 31 0]]
place_pin_row $ahb M5 south [expr {$row_x1 + $back_gap / 2}] $core_x1

# Scan and test pins on the west edge, clear of the macro row, chain by chain from south to north
set scan_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_room [expr {$row_y - $halo - $core_y0}]
set north_room [expr {$core_y1 - $row_top - $halo}]
set south_count [expr {round(32 * $south_room / ($south_room + $north_room))}]
set south_count [expr {$south_count - $south_count % 2}]
place_pin_row [concat [lrange $scan_pins 0 [expr {$south_count - 1}]] scan_clk test_mode scan_en] \
  M4 west $core_y0 [expr {$row_y - $halo}]
place_pin_row [lrange $scan_pins $south_count end] M4 west [expr {$row_top + $halo}] $core_y1

utl::info FLW 914 [format "Macro row at y %.3f, back gaps %.2f um, row ends at x %.2f." $row_y $back_gap $row_x1]
