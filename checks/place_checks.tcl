# Macro, placement and supply check

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  puts "place check: $message"
  incr ::failures
}

# Check each macro
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} { fail "$name is turned ([$inst getOrient])" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  foreach other [lrange $macros [expr {$i + 1}] end] {
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [$other getName]"
    }
  }
}
puts "place check: [llength $macros] macros checked"
if {![llength $macros]} { fail "no macros found" }

# Check the standard cells
puts "place check: legality of the standard cells"
if {[catch {check_placement -verbose} message]} { fail "illegal placement: $message" }

# Check the supplies
# Every supply pin must sit on a supply net, and the grid must reach every cell.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open_pins
      if {$open_pins <= 5} { puts "place check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
    }
  }
}
if {$open_pins} { fail "$open_pins supply pins on no supply net" }
foreach net {VDD VSS} {
  puts "place check: supply $net"
  if {[$block findNet $net] eq "NULL"} {
    fail "no $net net"
  } elseif {[catch {check_power_grid -net $net} connected] || !$connected} {
    fail "$net has unconnected shapes or instances"
  }
}

# Report the verdict
if {$failures} {
  puts "FAIL place check: $failures faults"
  exit 1
}
puts "PASS place check: macros, cell placement and supplies"
