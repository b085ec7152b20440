# Clock report

source [file join [file dirname [info script]] clock_arrival.tcl]

# Write insertion delay, port-register spread and SRAM leads
proc write_clock_report {file {sram_lines {}}} {
  set ports [port_registers {req_* res_* miss_* fill_*}]
  set channel [open $file w]
  foreach corner $::env(CLOCK_REPORT_CORNERS) {
    lassign [register_mean $corner] insertion count
    lassign [arrival_spread $ports $insertion $corner] low high
    puts $channel [format "%s: insertion delay %.1f ps (mean of %d registers on clk)" $corner $insertion $count]
    puts $channel [format "%s: %d port registers from %+.1f to %+.1f ps of the mean" $corner [llength $ports] $low $high]
  }
  foreach line $sram_lines { puts $channel "sram hung: $line" }
  foreach corner $::env(CLOCK_REPORT_CORNERS) {
    foreach line [sram_leads $corner] { puts $channel "$corner: sram $line" }
  }
  close $channel
  report_clock_latency -digits 1 >> $file
  report_clock_skew -digits 1 >> $file
  puts "clock report: [exec cat $file]"
}
