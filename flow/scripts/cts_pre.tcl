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
