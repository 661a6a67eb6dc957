# Parasitics of the routed wires, in a session of its own
# Extraction reorders the wires that it reads, and the DEF of a database written after it streamed
# with 20 M2 shapes missing (run E8), so this session writes no database.
read_db $::env(STAGE_IN)
set_thread_count $::env(THREADS)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
