# Power and static drop at TT, with the activity of the workload run on a final netlist
# Another corner is named by CORNERS, with its supply in WCB_SUPPLY (V).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WCB_IR_ODB)
set ::clock_tree_built 1
source $::env(WCB_POWER_SDC)
set_propagated_clock [all_clocks]

# Before routing, the placement's estimate stands in for the extracted wires.
if {$::env(WCB_IR_SPEF) ne ""} {
  read_spef $::env(WCB_IR_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# Activity
# The SAIF names the netlist's nets under the bench's instance of the design.
read_saif -scope $::env(WCB_SAIF_SCOPE) $::env(WCB_SAIF)
report_power

# Each register-file macro draws the specification's 1.5 mW, as its model has no power data.
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3
    incr macros
  }
}
utl::report "$macros macros at 1.5 mW"

# Static drop
# The supplies enter over the block's pins, which cover the M9 straps.
set supply 0.7
if {[info exists ::env(WCB_SUPPLY)]} {
  set supply $::env(WCB_SUPPLY)
}
utl::report "supply $supply V"
set_pdnsim_net_voltage -net VDD -voltage $supply
analyze_power_grid -net VDD -source_type FULL -error_file $::env(REPORTS_DIR)/power_ir_VDD.rpt
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VSS -source_type FULL -error_file $::env(REPORTS_DIR)/power_ir_VSS.rpt
