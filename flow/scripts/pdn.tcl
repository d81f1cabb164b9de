# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps and the reserved band
# M6 and M8 both run east-west, so M7 straps join them across the whole width. The top-level
# link bundle passes over the middle of the block on M7, and the band kept for it takes narrow
# straps. The band is widened by the tracks that those straps take, so that at least a third of
# all M7 tracks stay free, and pdn_post.tcl blocks signal routing on the rest of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set m7_pitch 10.8
set m7_first 1.0
set wide 0.544
set narrow 0.288
set pairs [expr {int(($core_x1 - $core_x0 - $m7_first - 3 * $wide) / $m7_pitch) + 1}]

# A track is taken where its wire would come within the layer's spacing of a strap.
set m7 [[ord::get_db_tech] findLayer M7]
set clearance [expr {([$m7 getWidth] / 2.0 + [$m7 getSpacing]) / $dbu}]
set tracks {}
foreach track [[$block findTrackGrid $m7] getGridX] {
  lappend tracks [expr {$track / double($dbu)}]
}
set needed [expr {int(ceil([llength $tracks] / 3.0)) + 16}]

set half_width [expr {$die_width / 6}]
while {1} {
  set band_x0 [expr {$die_width / 2 - $half_width}]
  set band_x1 [expr {$die_width / 2 + $half_width}]
  set straps {}
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set x [expr {$core_x0 + $m7_first + $pair * $m7_pitch}]
    set width [expr {$x + 1.5 * $narrow >= $band_x0 && $x + 1.5 * $narrow <= $band_x1 ? $narrow : $wide}]
    lappend straps [list $x [expr {$x + $width}]] [list [expr {$x + 2 * $width}] [expr {$x + 3 * $width}]]
  }
  set free 0
  foreach track $tracks {
    if {$track < $band_x0 || $track > $band_x1} {
      continue
    }
    set taken 0
    foreach strap $straps {
      lassign $strap x0 x1
      if {$track > $x0 - $clearance && $track < $x1 + $clearance} {
        set taken 1
        break
      }
    }
    incr free [expr {!$taken}]
  }
  if {$free >= $needed} {
    break
  }
  set half_width [expr {$half_width + 0.064}]
}
set ::wcb_m7_band [list $band_x0 $band_x1]

set first_narrow -1
set last_narrow -1
for {set pair 0} {$pair < $pairs} {incr pair} {
  set centre [expr {$core_x0 + $m7_first + $pair * $m7_pitch + 1.5 * $narrow}]
  if {$centre >= $band_x0 && $centre <= $band_x1} {
    if {$first_narrow < 0} {
      set first_narrow $pair
    }
    set last_narrow $pair
  }
}
utl::info FLW 930 [format "M7 band %.3f to %.3f um, %d of %d tracks free, straps %d to %d narrow." \
  $band_x0 $band_x1 $free [llength $tracks] $first_narrow $last_narrow]

add_pdn_stripe -grid core -layer M7 -width $wide -spacing $wide -pitch $m7_pitch \
  -offset $m7_first -number_of_straps $first_narrow
add_pdn_stripe -grid core -layer M7 -width $narrow -spacing $narrow -pitch $m7_pitch \
  -offset [expr {$m7_first + $first_narrow * $m7_pitch}] -number_of_straps [expr {$last_narrow - $first_narrow + 1}]
add_pdn_stripe -grid core -layer M7 -width $wide -spacing $wide -pitch $m7_pitch \
  -offset [expr {$m7_first + ($last_narrow + 1) * $m7_pitch}] -number_of_straps [expr {$pairs - $last_narrow - 1}]

# Mesh, with the block's supply pins on M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the kit's cut spacing between M6 and M7 (V6) and between M8 and
# M9, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register file macros
# Their supply pins are M4 stripes across the macro. M5 straps at half the core pitch cross
# them, and M6 picks those up.
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
