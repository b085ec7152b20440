# Block abstract

read_db $::env(ODB)

# Write the abstract
# Every layer that the block uses is blocked over its whole area, so the top reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
