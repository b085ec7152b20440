# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, sparse vertical M5 straps, horizontal M8 and vertical M9, each strap layer crossing the one
# above it. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Join the core layers
# The via stacks up to M8 and the M8 to M9 vias need wider cut pitches than the defaults, which break the
# spacing rules of V6 and V8. A stack from M5 to M8 spans the whole 1.6 um strap otherwise, and its M6 pads break
# M6's 0.64 um width limit across the track while its M7 pads miss V7's enclosure at the ends, so it keeps to six
# rows of cuts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank memory grids
# The SRAM supply pins run on M4 across each macro; M5 straps cross them and reach M8 above.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# Edge memory grids
# The segment memories and park register files stand against the core's edges, where few M9 straps reach them,
# and with two M5 straps over a register file its supply dropped 80 mV in r13. Their straps are four times as
# dense, and stay over the macro itself, clear of the pins at its edge.
define_pdn_grid -name edges -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeregfile_128x64} -halo {0 0 0 0}
add_pdn_stripe -grid edges -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid edges -layers {M4 M5}
add_pdn_connect -grid edges -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
