# Clock tree: before the tree is built

# Macro clock pins
# The tree builder would put the register file macros on a tree of their own, clocked well
# ahead of the registers that write and read them. We take their clock pins off the clock nets
# here and, once the tree is built, drive each one from a buffer beside the nearest leaf of its
# register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {![sta::is_clock [sta::find_pin [$inst getName]/$pin_name]]} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
utl::report "Macro clock pins held off the tree: [llength $::macro_clock_pins]"

# Scan clock into the muxes
# With two mux inputs as sinks, the tree builder takes the buffered scan clock for a clock net of
# its own and builds two levels of buffers on it. The mux inputs are taken off it while the trees
# are built, and joined again afterwards.
set ::scan_clock_pins {}
set scan_net [[ord::get_db_block] findNet scan_clk_buffered]
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ::scan_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::report "Scan clock pins held off the tree: [llength $::scan_clock_pins]"
