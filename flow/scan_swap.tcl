# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan swap: no scan_en net" }

# Find the functional flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} { lappend flops $inst }
}

# Replace each by its SDFH twin
# The twin has the same D, CLK and QN; its scan enable joins scan_en and its scan input stays open until the
# chains are stitched after global placement.
foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt" }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set nets $pin $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops now mux-scan"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { error "scan swap: [$inst getName] is still a plain flop" }
}
