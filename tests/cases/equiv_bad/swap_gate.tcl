# Placed design with one wrong gate

read_db $::env(ODB)
set block [ord::get_db_block]

# Turn the first AND gate of the result unit into an OR
set or_gate [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match u_result* [$inst getName]] || ![string match AND2x2_ASAP7_75t_R [[$inst getMaster] getName]]} continue
  puts "swap: [$inst getName] becomes an OR gate"
  $inst swapMaster $or_gate
  break
}

write_db $::env(DAMAGED)
