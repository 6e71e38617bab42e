# Parasitics of the routed partition

read_db $::env(INPUT_ODB)

# Extract in a session of its own, which never writes the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
