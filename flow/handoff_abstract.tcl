set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
