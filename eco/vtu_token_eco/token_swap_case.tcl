# Reset-token ECO with two compare inputs swapped

read_db $::env(ODB)
set block [ord::get_db_block]

# Swap the vpn inputs of the first two compare gates
set first [$block findInst token_equal_0_gate]
set second [$block findInst token_equal_1_gate]
if {$first eq "NULL" || $second eq "NULL"} { error "token swap: no compare gates token_equal_0_gate and token_equal_1_gate" }
set first_net [[$first findITerm A] getNet]
set second_net [[$second findITerm A] getNet]
[$first findITerm A] disconnect
[$second findITerm A] disconnect
[$first findITerm A] connect $second_net
[$second findITerm A] connect $first_net
puts "token swap: token_equal_0_gate now reads [$second_net getName], token_equal_1_gate reads [$first_net getName]"

write_db $::env(DAMAGED)
