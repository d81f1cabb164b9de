# Timing view at one corner, in functional mode

# One corner per session: with several loaded, the fast view took the slow corner's
# clock-to-output and would hide hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The view is written without the ports' driving cell, which write_timing_model would
# otherwise count into every arc. The chip's own drivers replace it.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)

# The SDC's loads count only once the parasitics are read after them.
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency to the model, and the chip supplies its own.
set_clock_latency -source 0 [all_clocks]
set lib $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_NAME) $lib

# Supply pins and area
# The model lists VDD and VSS as signal inputs and gives the standard-cell area without its
# semicolon. The view gets them as supply pins, as in the LEF, and the outline as its area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [expr {[[$block getDieArea] dx] * [[$block getDieArea] dy] / double($dbu * $dbu)}]

set input [open $lib]
set text [read $input]
close $input

if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 984 "$lib has no nominal voltage."
}
set voltage_maps ""
foreach bterm [$block getBTerms] {
  set supply [$bterm getName]
  switch [$bterm getSigType] {
    POWER {
      set type primary_power
      set level $voltage
    }
    GROUND {
      set type primary_ground
      set level 0
    }
    default {
      continue
    }
  }
  set pg_pin "\n    pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"
  if {![regsub "\n    pin\\(\"$supply\"\\) \{\[^\}\]*\}" $text $pg_pin text]} {
    utl::error FLW 981 "$lib has no pin $supply to make a supply pin of."
  }
  append voltage_maps "  voltage_map ($supply, $level);\n"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$voltage_maps" text
if {![regsub {\n    area : [0-9.]+ *;?\n} $text "\n    area : [format %.3f $outline];\n" text]} {
  utl::error FLW 982 "$lib has no cell area."
}

set output [open $lib w]
puts -nonewline $output $text
close $output
utl::info FLW 983 "$lib written at $voltage V with an area of [format %.1f $outline] um2."
