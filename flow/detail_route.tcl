# Detailed routing
read_db $::env(STAGE_IN)
set_thread_count $::env(THREADS)
set stage_dir [file dirname $::env(STAGE_OUT)]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $stage_dir/route_drc.rpt -output_maze $stage_dir/maze.log \
  -drc_report_iter_step 5 -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1

# Antennas
# The technology LEF of ASAP7 has no antenna rules, so this check is expected to find nothing.
check_antennas -report_file $stage_dir/antennas.rpt

write_db $::env(STAGE_OUT)
