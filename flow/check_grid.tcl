# Supply check

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "grid: $net has unconnected shapes or instances" }
}
