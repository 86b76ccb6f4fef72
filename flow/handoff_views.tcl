set_thread_count $::env(HANDOFF_THREADS)

# one corner a session, because with several loaded the fast view takes the slow clock-to-output
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# the port budgets count from the mean clock arrival, so the constraints follow the parasitics
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_TIMING_MODEL)
