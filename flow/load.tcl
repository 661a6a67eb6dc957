# Slow-corner views and the stage's database
foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(STAGE_IN)
set_thread_count $::env(THREADS)
