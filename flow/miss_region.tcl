# Miss table region

# Trial setting: MISS_REGION in the level's settings
# The region holds the miss table's registers and the logic that feeds only them or the miss and fill ports. It
# takes the band under the miss and fill pins, then either the east strip below it or more of the band to the
# west, as far as its area at MISS_REGION_DENSITY needs.
set block [ord::get_db_block]
set density $::env(MISS_REGION_DENSITY)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
set core_south [um [$core yMin]]
set core_north [um [$core yMax]]

# Macros: the top of the bank stacks, the east edge of the last column, the top of the park register files
set band_south $core_south
set columns_east $core_west
set park_north $core_south
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  switch [$master getName] {
    fakeram7_64x256 {
      set band_south [expr {max($band_south, [um [$box yMax]] + $halo_y)}]
      set columns_east [expr {max($columns_east, [um [$box xMax]] + $halo_x)}]
    }
    fakeregfile_128x64 {
      set park_north [expr {max($park_north, [um [$box yMax]] + $halo_y)}]
    }
  }
}

# The west end of the miss and fill pins
set pins_west $core_east
foreach bterm [$block getBTerms] {
  if {![regexp {^(miss|fill)_} [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pins_west [expr {min($pins_west, [um [$box xMin]])}]
    }
  }
}
if {$pins_west >= $core_east} { error "miss region: no miss or fill pin on the north edge" }

# Cells of the miss table
# Registers and clock gates are found by name. A logic cell belongs to the table when every register, macro and
# port that it feeds belongs to it: its cone is traced back from the table's register inputs and from the miss and
# fill output ports, and again from every other sink, and a cell on the first cone alone is the table's.
proc is_sequential {master} {
  regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]
}
proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![is_sequential $master] && [$master getType] eq "CORE"}
}
proc trace_forward {nets seen_name} {
  upvar #0 $seen_name seen
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_logic $inst] || [info exists seen($inst)]} continue
      set seen($inst) 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}
proc trace_back {nets seen_name} {
  upvar #0 $seen_name seen
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_logic $inst] || [info exists seen($inst)]} continue
      set seen($inst) 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
}

# With MISS_REGION_CELLS = internal, a logic cell must also be fed by the table's registers and the fill inputs
# alone, so that logic that joins another unit's registers to the table can stand between the two.
set table_sinks {}
set other_sinks {}
set table_sources {}
set other_sources {}
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![is_sequential $master]} continue
  set mine [expr {[string match {u_miss_table.*} [$inst getName]] && ![$master isBlock]}]
  if {$mine} { lappend members $inst }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      if {$mine} { lappend table_sinks [$iterm getNet] } else { lappend other_sinks [$iterm getNet] }
    } elseif {[$iterm isOutputSignal]} {
      if {$mine} { lappend table_sources [$iterm getNet] } else { lappend other_sources [$iterm getNet] }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL"} continue
  set mine [regexp {^(miss_|fill_)} [$bterm getName]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    if {$mine} { lappend table_sinks [$bterm getNet] } else { lappend other_sinks [$bterm getNet] }
  } elseif {[$bterm getIoType] eq "INPUT"} {
    if {$mine} { lappend table_sources [$bterm getNet] } else { lappend other_sources [$bterm getNet] }
  }
}
array unset ::table_cone
array unset ::other_cone
array unset ::table_fed
array unset ::other_fed
trace_back $table_sinks ::table_cone
trace_back $other_sinks ::other_cone
set internal [expr {$::env(MISS_REGION_CELLS) eq "internal"}]
if {$internal} {
  trace_forward $table_sources ::table_fed
  trace_forward $other_sources ::other_fed
}
set shared 0
foreach inst [array names ::table_cone] {
  if {[info exists ::other_cone($inst)] || ($internal && [info exists ::other_fed($inst)])} { incr shared; continue }
  lappend members $inst
}
set cell_area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {![llength $members]} { error "miss region: no cell of u_miss_table found" }

# Size the region
# The band under the pins comes first, then the strip below it, from the band down, at the strip's full width.
set needed [expr {max($cell_area * $::env(MISS_REGION_GROWTH) / $density, $::env(MISS_REGION_AREA))}]
set band_west $pins_west
set band_area [expr {($core_east - $band_west) * ($core_north - $band_south)}]
set strip_west [expr {max($columns_east, $band_west)}]
set strip_width [expr {$core_east - $strip_west}]
set boxes [list [list $band_west $band_south $core_east $core_north]]
set strip_south $band_south
if {$needed > $band_area && $::env(MISS_REGION_EXTEND) eq "west"} {
  set band_west [expr {$core_east - ceil($needed / ($core_north - $band_south) / 0.054) * 0.054}]
  set boxes [list [list $band_west $band_south $core_east $core_north]]
} elseif {$needed > $band_area} {
  set rows [expr {ceil(($needed - $band_area) / $strip_width / 0.27)}]
  set strip_south [expr {$band_south - $rows * 0.27}]
  if {$strip_south < $park_north} {
    puts "miss region: warning: the strip reaches the park register files; the region is [format %.0f [expr {$band_area + ($band_south - $park_north) * $strip_width}]] um2 of the [format %.0f $needed] needed"
    set strip_south $park_north
  }
  lappend boxes [list $strip_west $strip_south $core_east $band_south]
}

# Make the region and its group
# Members must stay inside; other cells may share it, so that buffers that repair adds on its nets can stand
# there too.
set region [odb::dbRegion_create $block miss_table]
$region setRegionType INCLUSIVE
set area 0.0
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  puts [format "miss region: box %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
}
set group [odb::dbGroup_create $region miss_table]
foreach inst $members { $group addInst $inst }
puts [format "miss region: %d cells of %.1f um2 (%d logic cells shared with other units stay out)" \
  [llength $members] $cell_area $shared]
puts [format "miss region: %.1f um2 in %d boxes, %.1f%% density now, %.1f%% once grown; band from %.2f um, strip from %.2f to %.2f um" \
  $area [llength $boxes] [expr {100.0 * $cell_area / $area}] [expr {100.0 * $cell_area * $::env(MISS_REGION_GROWTH) / $area}] \
  $band_west $strip_west $strip_south]
