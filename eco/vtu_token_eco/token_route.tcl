# Reset-token ECO routing

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Read the nets that the delta changed
set file [open [file rootname $::env(ECO_INPUT)].nets]
set nets {}
foreach name [lsort -unique [split [string trim [read $file]] \n]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "token route: net $name is not in [file tail $::env(ECO_INPUT)]" }
  lappend nets $net
}
close $file

# Route them again
# Taking a net's wire off inside the routing edit marks it for the global router, which then lays guides for it
# alone; the detailed router goes on from the wires that are left.
global_route -start_incremental
set routed 0
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr routed
  }
}
global_route -end_incremental
puts "token route: [llength $nets] nets to route, $routed of them had wires"
detailed_route

# Check that every changed net has a wire again
set length 0
foreach net $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "token route: [$net getName] has no wire after detailed routing" }
  incr length [$wire getLength]
}
puts [format "token route: %d nets routed again, %.1f um of wire" [llength $nets] \
  [expr {double($length) / [$block getDbUnitsPerMicron]}]]

write_db $::env(ECO_OUTPUT)
write_def [file rootname $::env(ECO_OUTPUT)].def
