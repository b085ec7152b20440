# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is a mix of all layers at about 2.7 times M5's resistance, which makes the tree
# builder stack buffers that the routed tree does not need.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the core clock
# The tree builder would give the macros a tree of their own, balanced apart from the registers. They are hung on
# the register tree after it is built, ahead of the registers that feed them.
set core_clock [$block findNet clk]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $core_clock} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off clk"
