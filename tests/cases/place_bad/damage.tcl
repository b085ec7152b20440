# Damaged placement

read_db $::env(ODB)
set block [ord::get_db_block]

# Stack two macros and turn a third
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst [lrange $macros 0 2] { $inst setPlacementStatus PLACED }
[lindex $macros 0] setLocation {*}[[lindex $macros 1] getLocation]
[lindex $macros 2] setOrient R90

# Move a cell off its row and cut another from its supply
set cells {}
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} { lappend cells $inst }
  if {[llength $cells] == 2} break
}
lassign [[lindex $cells 0] getLocation] x y
[lindex $cells 0] setLocation [expr {$x + 13}] [expr {$y + 100}]
[[lindex $cells 1] findITerm VDD] disconnect

write_db $::env(DAMAGED)
