# Reset-token ECO timing report

source [file join [file dirname [info script]] .. eco_time.tcl]

# Report the watched groups of paths
# A row whose pins are not in this layout yet, or whose paths are not timed in this mode, reads '-'.
proc watched_slack {corner side from through to} {
  set arguments {}
  foreach {option names} [list -from $from -through $through -to $to] {
    if {![llength $names]} continue
    set found [get_pins -quiet $names]
    if {![llength $found]} { return - }
    lappend arguments $option $found
  }
  set paths [find_timing_paths -path_delay $side -scenes $corner {*}$arguments -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $paths]} { return - }
  format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set file [open $::env(TOKEN_WATCH)]
set rows [split [string trim [read $file]] \n]
close $file
set report [open $::env(ECO_REPORT) a]
puts $report "\n== Watched paths of the reset-token ECO"
foreach line $rows {
  lassign $line label from through to
  foreach corner $::env(CORNERS) {
    set setup [watched_slack $corner max $from $through $to]
    set hold [watched_slack $corner min $from $through $to]
    puts $report [format "watch %s|%s|%s|%s|%s" $label $::env(ECO_MODE) [corner_name $corner] $setup $hold]
  }
}
close $report
puts "token time: [llength $rows] watched groups reported in mode $::env(ECO_MODE)"
