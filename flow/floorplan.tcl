# Outline from utilization

set block [ord::get_db_block]
set db [ord::get_db]

# Bar cells before the floorplan repair
# The flow's floorplan step repairs timing without the barred cells, so it could pick RVT flops or weak drives.
set_dont_use $::env(DONT_USE_CELLS)

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Sum cells and macros
# Each flop is counted as its scan twin, which replaces it right after the floorplan.
set cell_area 0.0
set macro_area 0.0
set tallest_macro 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    set tallest_macro [expr {max($tallest_macro, [ord::dbu_to_microns [$master getHeight]])}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Keep a frozen outline
if {[info exists ::env(DIE_AREA)] && [info exists ::env(CORE_AREA)]} {
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  puts [format "floorplan: frozen outline, start utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]]
  return
}

# Size a 2:1 die
# The core keeps 2 um of margin on every side, and its width follows from the area, so that the die is twice as
# wide as it is tall.
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(START_UTILIZATION)}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set margin_x [expr {38 * $site_width}]
set margin_y [expr {8 * $row_height}]
set ratio $::env(DIE_ASPECT_RATIO)
set b [expr {2 * $ratio * $margin_x - 2 * $margin_y}]
set core_width [expr {(-$b + sqrt($b * $b + 4 * $ratio * $core_area)) / (2 * $ratio)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Check the north band above the bank stacks
set north_band [expr {$core_height - 2 * $tallest_macro - $::env(MACRO_STACK_GAP) - $::env(MACRO_ROWS_HALO_Y)}]
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, north band %.1f um" $core_width $core_height $north_band]
if {$north_band < $::env(NORTH_BAND)} {
  puts "floorplan: warning: the north band is under $::env(NORTH_BAND) um"
}

# Set die and core
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
