# Global routing and repair on its parasitics
source flow/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set stage_dir [file dirname $::env(STAGE_OUT)]

# Layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.5

# First route
pin_access
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# Electrical repair
# The slew margin covers the step from global-route to extracted parasitics,
# which took the scan_out buffers 26 ps over the 320 ps limit.
repair_design -slew_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_design.rpt

# Setup, then hold
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The extracted wires came out up to 10 ps shorter in hold than the global-route
# estimate that was repaired to 5 ps, so the margin is 12 ps.
repair_timing -hold -hold_margin 12 -setup_margin 0 -verbose
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

write_guides [file rootname $::env(STAGE_OUT)].guide
write_db $::env(STAGE_OUT)
