# Placed database with awaiting_answer renamed

read_db $::env(ODB)
set block [ord::get_db_block]

# Rename the register as a patch that renames it would
set found {}
foreach inst [$block getInsts] {
  if {[string match {u_miss_table.awaiting_answer$*} [$inst getName]]} { lappend found $inst }
}
if {[llength $found] != 1} { error "token rename: [llength $found] instances of u_miss_table.awaiting_answer" }
set inst [lindex $found 0]
set old [$inst getName]
$inst rename [string map {awaiting_answer waiting_for_answer} $old]
puts "token rename: $old is now [$inst getName]"

write_db $::env(DAMAGED)
