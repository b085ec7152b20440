# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]

# Macros of one kind, by name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Sort bank macros by bank and role
# The bank number is the first index in the instance path; tag memories have "tag" in their path.
set banks {}
foreach name [macros_of fakeram7_64x256] {
  if {![regexp {[\[_](\d+)} $name -> bank]} { error "macros: no bank number in $name" }
  set role [expr {[string match -nocase *tag* $name] ? "tags" : "entries"}]
  dict set banks $bank $role $name
}
if {[dict size $banks] != 4} { error "macros: [dict size $banks] banks found, 4 expected" }

# Place the bank columns
# Four columns stand at the south edge, centred, each with its logic channel on the west where the pins face.
# Page entries sit at the bottom and tags above them.
lassign [macro_size fakeram7_64x256] bank_width bank_height
set channel $::env(BANK_CHANNEL)
set pitch [expr {$channel + $bank_width}]
set start [expr {($core_west + $core_east - 4 * $pitch) / 2}]
foreach bank [lsort -integer [dict keys $banks]] {
  set x [expr {$start + $bank * $pitch + $channel}]
  foreach role {entries tags} row {0 1} {
    if {![dict exists $banks $bank $role]} { error "macros: bank $bank has no $role memory" }
    place_macro -macro_name [dict get $banks $bank $role] -location [list $x [expr {$core_south + $row * $bank_height}]] -orientation R0
  }
}
puts [format "macros: bank columns from %.2f to %.2f um" $start [expr {$start + 4 * $pitch}]]

# Place the segment table at the west
# The memories stand against the west edge, mirrored so that their pins face the request logic.
lassign [macro_size fakeram7_128x64] segment_width segment_height
set row 0
foreach name [macros_of fakeram7_128x64] {
  place_macro -macro_name $name -location [list $core_west [expr {$core_south + $row * $segment_height}]] -orientation MY
  incr row
}
if {$row != 2} { error "macros: $row segment memories found, 2 expected" }

# Place the park buffer at the east
lassign [macro_size fakeregfile_128x64] park_width park_height
set row 0
foreach name [macros_of fakeregfile_128x64] {
  place_macro -macro_name $name -location [list [expr {$core_east - $park_width}] [expr {$core_south + $row * $park_height}]] -orientation R0
  incr row
}
if {$row != 2} { error "macros: $row park memories found, 2 expected" }
