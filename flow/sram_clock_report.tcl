# SRAM clock report

source [file join [file dirname [info script]] clock_arrival.tcl]

# Read the layout at one corner
set corner $::env(REPORT_CORNER)
define_corners $corner
foreach liberty $::env(LIBERTY_FILES) { read_liberty $liberty }
read_db $::env(ODB)
read_spef $::env(SPEF)

# Refuse wires of another layout
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  error "sram clock report: $::env(SPEF) does not match $::env(ODB)"
}

# Constrain against the built tree
# The wires are read again after the SDC, as sign-off does, because the arrivals that the SDC asks for leave
# reduced nets behind that later constraints do not reach.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "sram clock report: $corner timed from $::env(ODB) and $::env(SPEF)"

# Worst slack of the paths that the options select
proc worst_slack {corner delay args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $corner {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "sram clock report: no $delay path for $args" }
  return $worst
}

# Mean clock arrival of registers, and their count
proc register_arrival {registers corner} {
  set times {}
  foreach register $registers {
    set time [rise_arrival [$register getName]/CLK $corner]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return [list "" 0] }
  list [mean $times] [llength $times]
}

# Collect the macros and the register data pins
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { error "sram clock report: no macro found" }
set macro_names [lmap inst $macros { $inst getName }]
set register_pins {}
foreach pin [all_registers -data_pins] {
  if {[file dirname [get_full_name $pin]] ni $macro_names} { lappend register_pins $pin }
}

# Time each macro
set depth 12
set rows {}
foreach inst $macros {
  set name [$inst getName]
  set clock_pins {}
  set inputs {}
  set outputs {}
  set launchers {}
  set receivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin $name/[[$iterm getMTerm] getName]
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_pins $pin
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [get_pins $pin]
      foreach register [registers_before $net $depth] { dict set launchers [$register getName] $register }
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [get_pins $pin]
      foreach register [registers_behind $net $depth] { dict set receivers [$register getName] $register }
    }
  }

  set clock ""
  foreach pin $clock_pins {
    set time [rise_arrival $pin $corner]
    if {$time ne "" && ($clock eq "" || $time > $clock)} { set clock $time }
  }
  lassign [register_arrival [dict values $launchers] $corner] launch launch_count
  lassign [register_arrival [dict values $receivers] $corner] capture capture_count
  if {$clock eq "" || $launch eq "" || $capture eq ""} {
    error "sram clock report: $name has no timed clock pin, launching register or receiving register"
  }

  set input_setup [worst_slack $corner max -to $inputs]
  set read_setup [worst_slack $corner max -through $outputs]
  set register_setup [worst_slack $corner max -through $outputs -to $register_pins]
  set input_hold [worst_slack $corner min -to $inputs]
  lappend rows [list $name $clock $launch $launch_count $capture $capture_count [expr {$launch - $clock}] \
    $input_setup $read_setup $register_setup $input_hold]

  # Keep the worst paths for the log
  report_checks -path_delay max -scenes $corner -to $inputs -format full_clock_expanded -digits 1
  report_checks -path_delay max -scenes $corner -through $outputs -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -to $inputs -format full_clock_expanded -digits 1
  puts "sram clock report: $name timed"
}

# Write the table
set format "%-32s %7s %7s %5s %7s %5s %6s %8s %8s %8s %8s"
set channel [open $::env(REPORT) w]
puts $channel "SRAM clocks at $corner (ps, late arrivals of the rising clk edge)"
puts $channel [format $format instance clock launch regs capture regs lead "in setup" "rd setup" "rd regs" "in hold"]
foreach row [lsort -index 0 $rows] {
  lassign $row name clock launch launch_count capture capture_count lead input_setup read_setup register_setup \
    input_hold
  puts $channel [format "%-32s %7.1f %7.1f %5d %7.1f %5d %6.1f %8.1f %8.1f %8.1f %8.1f" $name $clock $launch \
    $launch_count $capture $capture_count $lead $input_setup $read_setup $register_setup $input_hold]
}
close $channel
puts "sram clock report: [llength $rows] macros written to $::env(REPORT)"
