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

# Signal pin centre from the west edge
# Every macro here has its signal pins in one column on M4, at the west edge, or at the east edge once mirrored.
proc pin_offset {master_name mirrored} {
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    return [expr {$mirrored ? [ord::dbu_to_microns [$master getWidth]] - $centre : $centre}]
  }
  error "macros: $master_name has no signal pin"
}

# Put a pin column on an M5 track
# The SRAM pins are 36 nm wide, and the router reaches them best by a via from M5 on the pin. x moves west until
# the point at offset from the macro's origin lies on a track.
set m5_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_x [$m5_tracks getGridX]
set track_origin [ord::dbu_to_microns [lindex $track_x 0]]
set track_pitch [ord::dbu_to_microns [expr {[lindex $track_x 1] - [lindex $track_x 0]}]]
proc on_track {x offset} {
  global track_origin track_pitch
  set steps [expr {floor(($x + $offset - $track_origin) / $track_pitch + 1e-6)}]
  expr {round(($track_origin + $steps * $track_pitch - $offset) * 1000) / 1000.0}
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

# Gap between stacked macros
# Abutted, the lowest pins of the upper macro sit 0.05 um above the obstruction of the lower one, and the router
# can't reach them without a spacing error on M4. The gap is a whole number of M4 tracks, so pins stay on track.
set stack_gap $::env(MACRO_STACK_GAP)

# Place the bank columns
# Four columns stand at the south edge, centred, each with its logic channel on the west where the pins face.
# Page entries sit at the bottom and tags above them.
lassign [macro_size fakeram7_64x256] bank_width bank_height
set channel $::env(BANK_CHANNEL)
set pitch [expr {$channel + $bank_width}]
set start [expr {($core_west + $core_east - 4 * $pitch) / 2}]
foreach bank [lsort -integer [dict keys $banks]] {
  set x [on_track [expr {$start + $bank * $pitch + $channel}] [pin_offset fakeram7_64x256 0]]
  foreach role {entries tags} row {0 1} {
    if {![dict exists $banks $bank $role]} { error "macros: bank $bank has no $role memory" }
    place_macro -macro_name [dict get $banks $bank $role] -location [list $x [expr {$core_south + $row * ($bank_height + $stack_gap)}]] -orientation R0
  }
}
puts [format "macros: bank columns from %.2f to %.2f um" $start [expr {$start + 4 * $pitch}]]

# Place the segment table at the west
# The memories stand against the west edge, mirrored so that their pins face the request logic.
lassign [macro_size fakeram7_128x64] segment_width segment_height
set row 0
foreach name [macros_of fakeram7_128x64] {
  set x [on_track [expr {$core_west + $track_pitch}] [pin_offset fakeram7_128x64 1]]
  place_macro -macro_name $name -location [list $x [expr {$core_south + $row * ($segment_height + $stack_gap)}]] -orientation MY
  incr row
}
if {$row != 2} { error "macros: $row segment memories found, 2 expected" }

# Place the park buffer at the east
# The register file's pins are 24 nm squares, 24 nm below or above its M4 supply stripes. A via on the pin needs
# a patch of M4 for minimum area, which the router grows into the stripes. With the nearest M5 track 10 nm west of
# the edge, the via lands outside the macro and the M4 wire runs in from the west.
lassign [macro_size fakeregfile_128x64] park_width park_height
set row 0
foreach name [macros_of fakeregfile_128x64] {
  set x [on_track [expr {$core_east - $park_width}] -0.010]
  place_macro -macro_name $name -location [list $x [expr {$core_south + $row * ($park_height + $stack_gap)}]] -orientation R0
  incr row
}
if {$row != 2} { error "macros: $row park memories found, 2 expected" }
