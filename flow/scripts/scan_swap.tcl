# Scan flop swap, ahead of the floorplan's first timing repair

# The kit's scan_replace does not serve ASAP7, so each DFFHQN and DFFLQN is replaced here by the
# SDFH or SDFL of the same drive and Vt. Both kinds drive QN from D (SE low) and from SI
# (SE high) with the same inversion, so the function is unchanged. The instance keeps its name,
# which the equivalence check uses to match registers. SE and SI are connected when the chains
# are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $master_name -> edge variant]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}${variant}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan flop SDF${edge}${variant} for $master_name."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # A few flops come out of synthesis without their register's name. They take the name of the
  # register they drive, so that the equivalence check can match them, with the suffix that
  # synthesis gives its other flops. The bare net name would clash with the net in the netlist,
  # which Yosys refuses to read.
  if {[regexp {^_\d+_$} $name] && [dict get $nets QN] ne "NULL"} {
    set suffix [expr {$edge eq "H" ? "P" : "N"}]
    set name "[[dict get $nets QN] getName]\$_DFF_${suffix}_"
  }
  $inst rename "[$inst getName]_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  incr swapped
}
utl::info FLW 902 "Swapped $swapped flops for scan flops."
