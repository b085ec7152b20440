# Placed timing of the derivative's watched ends

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Report the worst ends of the core clock
set report $::env(TRIAL_REPORT)
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $report

# Report the maintenance word, its clock gate and the behind flags
foreach pattern {u_miss_table.maint[*]*/D u_miss_table.u_maint_gate.u_icg/ENA u_miss_table.behind[*]*/D u_miss_table.maint_valid*/D} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    set channel [open $report a]
    puts $channel "watched: no pin matches $pattern"
    close $channel
    continue
  }
  report_checks -path_delay max -to $pins -format end -group_path_count 3 -digits 1 >> $report
}
report_checks -path_delay max -to [get_pins u_miss_table.maint[*]*/D] -digits 1 -fields {fanout cap slew} >> $report

# Report the worst end of each group of the speed grade
# Each group is named by where its paths end or what they pass through.
proc group_report {report label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  set channel [open $report a]
  if {![llength $paths]} {
    puts $channel [format "group: %-22s no path" $label]
  } else {
    set path [lindex [lsort -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
    puts $channel [format "group: %-22s %7.1f ps  %s" $label [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  close $channel
}
group_report $report "offset adder" -to [get_pins u_addr_gen.stage1_offset*/D]
group_report $report "request offset" -to [get_pins u_req_in.offset*/D]
group_report $report "maintenance word" -to [get_pins u_miss_table.maint[*]*/D]
proc macro_pins {pattern direction} {
  get_pins -of_objects [get_cells $pattern] -filter "direction == $direction"
}
group_report $report "tag SRAM reads" -through [macro_pins u_bank_*.u_tag_ram.u_macro output]
group_report $report "entry SRAM reads" -through [macro_pins u_bank_*.u_entry_ram.u_macro output]
group_report $report "park SRAM reads" -through [macro_pins u_park.*.u_macro output]
group_report $report "segment SRAM reads" -through [macro_pins u_seg_table.*.u_macro output]
group_report $report "SRAM inputs" -to [macro_pins *.u_macro input]
group_report $report "input ports" -from [all_inputs -no_clocks]
group_report $report "output ports" -to [all_outputs]
