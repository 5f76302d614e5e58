# clock wire estimate
# The platform estimates clock wires at 51 ohm/um, close to M2. The tree is routed from M4 up and mostly on
# M5 and above, so the tree builder and the repairs after it take the M5 values.
set_wire_rc -clock -layer M5

# macro clock pins
# Left on the clock net, the 18 macro clock pins get a tree of their own that reaches them far ahead of the
# registers that launch into them. They are taken off the net here and hung on the register tree after it
# is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { $pin != "NULL" && [sta::is_clock $pin] } {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
if { [llength $::macro_clock_pins] == 0 } {
  utl::error FLW 201 "no macro clock pins found"
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"
