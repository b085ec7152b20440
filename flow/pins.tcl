# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set north [ord::dbu_to_microns [$die yMax]]
set south [ord::dbu_to_microns [$die yMin]]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]

# Bits of a port, lowest first
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
  set bits {}
  for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} { lappend bits "$name\[$i\]" }
  if {![llength $bits]} { error "pins: no port $name" }
  return $bits
}

# Place pins evenly from x0 to x1 on one edge
# Neighbours alternate between M5 and M7, so pins on one layer stand two places apart.
proc place_row {pins x0 x1 y} {
  set count [llength $pins]
  set step [expr {($x1 - $x0) / $count}]
  set i 0
  foreach pin $pins {
    set layer [expr {$i % 2 ? "M7" : "M5"}]
    place_pin -pin_name $pin -layer $layer -location [list [expr {$x0 + ($i + 0.5) * $step}] $y] -force_to_die_boundary
    incr i
  }
}

# Order the north channels
# Each channel lists its handshake pins first, then its data from bit 0, as the transaction pipeline does.
set channels [list \
  [concat [port_bits req_valid] [port_bits req_ready] [port_bits req_data]] \
  [concat [port_bits res_valid] [port_bits res_credit] [port_bits res_data]] \
  [concat [port_bits miss_valid] [port_bits miss_ready] [port_bits miss_data]] \
  [concat [port_bits fill_valid] [port_bits fill_ready] [port_bits fill_data]]]

# Share the north edge by channel width
set total 0
foreach channel $channels { incr total [llength $channel] }
set x $west
foreach channel $channels {
  set width [expr {($east - $west) * [llength $channel] / $total}]
  place_row $channel $x [expr {$x + $width}] $north
  set x [expr {$x + $width}]
}
puts "pins: $total north pins from $west to $east um"

# Place the core clock mid south
set middle [expr {($west + $east) / 2}]
place_pin -pin_name clk -layer M7 -location [list $middle $south] -force_to_die_boundary

# Place reset and scan south west
set pitch 0.6
set core_scan {}
set apb_scan {}
foreach pin [port_bits scan_in] { if {[string match {*\[15\]} $pin]} { lappend apb_scan $pin } else { lappend core_scan $pin } }
foreach pin [port_bits scan_out] { if {[string match {*\[15\]} $pin]} { lappend apb_scan $pin } else { lappend core_scan $pin } }
set west_pins [concat [port_bits rst_n] [port_bits scan_en] $core_scan]
place_row $west_pins $west [expr {$west + $pitch * [llength $west_pins]}] $south

# Place APB south east
# The APB scan chain enters and leaves beside its own clock.
set east_pins [concat [port_bits apb_clk] [port_bits apb_rst_n] $apb_scan]
foreach name {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_prdata apb_pready apb_pslverr} {
  set east_pins [concat $east_pins [port_bits $name]]
}
place_row $east_pins [expr {$east - $pitch * [llength $east_pins]}] $east $south
puts "pins: [llength $west_pins] south west, [llength $east_pins] south east"
