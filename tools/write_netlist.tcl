# Netlist of a layout

read_db $::env(ODB)
set block [ord::get_db_block]

# Drop the cells without function
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    odb::dbInst_destroy $inst
  }
}

# Drop ports that the other side lacks
if {[info exists ::env(DROP_PORTS)]} {
  foreach bterm [$block getBTerms] {
    if {[string match $::env(DROP_PORTS) [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
  }
}

write_verilog $::env(NETLIST)
