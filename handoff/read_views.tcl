# Abstract and model readback

set report [open $::env(REPORT) w]

# Load the abstract over the kit's technology
if {$::env(LEF) ne ""} {
  read_lef $::env(TECH_LEF)
  read_lef -library $::env(LEF)
  set master [[ord::get_db] findMaster $::env(DESIGN)]
  if {$master eq "NULL"} {
    puts $report "abstract missing"
  } else {
    set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    puts $report "abstract size [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]"
    foreach mterm [$master getMTerms] {
      puts $report "abstract pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    }
  }
  puts "readback: abstract loaded"
}

# Load each timing model
foreach model $::env(MODELS) {
  read_liberty $model
  foreach library [get_libs *] {
    if {[get_property $library filename] ne $model} continue
    set name [get_name $library]
    puts $report "model $model $name [llength [get_lib_cells $name/$::env(DESIGN)]]"
    foreach pin [get_lib_pins $name/$::env(DESIGN)/*] {
      puts $report "model pin $name [get_name $pin] [get_property $pin direction]"
    }
  }
  puts "readback: model $model loaded"
}
close $report
