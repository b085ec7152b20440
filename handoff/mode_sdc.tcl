# Resolved constraints of one mode

# Load the routed block at each corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIB_FILES_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(ODB)
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(SPEF_$corner) }

# Resolve the port budgets against the built tree
# The mode's file places each budget at the register nearest the mean clock arrival at every loaded corner.
# The written file names that register, so it sources nothing.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
