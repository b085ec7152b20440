# Extraction with the kit's rules

read_db $::env(ODB)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
