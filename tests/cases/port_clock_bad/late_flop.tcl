# Port flop with a late clock

read_db $::env(ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Delay the clock of one result flop by six buffers
set flop [$block findInst {u_result.res_data[0]$_DFF_P_}]
if {$flop eq "NULL"} { error "no flop u_result.res_data\[0\]" }
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set i 0} {$i < 6} {incr i} {
  set inst [odb::dbInst_create $block $buffer late_clock_buffer_$i]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$i]
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net

write_db $::env(DAMAGED)
