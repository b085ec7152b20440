# Timing model of one corner

# Load the routed block at one corner
# Each corner has a session of its own. With several corners loaded, the fast model takes the slow
# clock-to-output delays, which hides hold misses at the top.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "model: $::env(CORNER)"
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name vtu_$::env(CORNER) $::env(MODEL)
