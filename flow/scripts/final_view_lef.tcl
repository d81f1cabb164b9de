# Abstract view for the chip's floorplan

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# The routing blockages on M7 only keep the block's own signals off the band. They are no metal,
# so they are dropped from this session before the abstract is written, or the band would be
# obstructed for the top-level link bundle too.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Two abstracts
# M1 to M6 and the supply layers are obstructed as a whole. On M7 the obstructions must follow
# the wires, vias and straps, which only the abstract without bloat gives, so its M7 shapes
# replace the whole-layer rectangle.
set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
set covered $lef.covered
set exact $lef.exact
write_abstract_lef -bloat_occupied_layers $covered
write_abstract_lef -bloat_factor 0 $exact

proc obstruction_layer {line} {
  if {[regexp {^    LAYER (\S+) ;} $line -> layer]} {
    return $layer
  }
  return ""
}

# M7 obstructions of the exact abstract
set m7_shapes {}
set section ""
set input [open $exact]
while {[gets $input line] >= 0} {
  if {$line eq "  OBS"} {
    set section OBS
  } elseif {$section ne "" && $line eq "  END"} {
    break
  } elseif {$section ne ""} {
    set layer [obstruction_layer $line]
    if {$layer ne ""} {
      set section [expr {$layer eq "M7" ? "M7" : "OBS"}]
    } elseif {$section eq "M7"} {
      lappend m7_shapes $line
    }
  }
}
close $input

# Covered abstract with its M7 layer replaced
set input [open $covered]
set output [open $lef w]
set section ""
while {[gets $input line] >= 0} {
  if {$line eq "  OBS"} {
    set section OBS
  } elseif {$section ne "" && $line eq "  END"} {
    set section ""
  } elseif {$section ne ""} {
    set layer [obstruction_layer $line]
    if {$layer eq "M7"} {
      set section M7
      puts $output $line
      foreach shape $m7_shapes {
        puts $output $shape
      }
      continue
    } elseif {$layer ne ""} {
      set section OBS
    }
    if {$section eq "M7"} {
      continue
    }
  }
  puts $output $line
}
close $input
close $output
file delete $covered $exact

utl::info FLW 980 "[llength $m7_shapes] M7 obstructions written to $lef."
