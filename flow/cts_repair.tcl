# Timing repair against the built tree
source flow/load_corners.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Constraints against the built tree
# Port budgets now refer to the mean register clock arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns
report_worst_slack -min

# Setup repair in functional mode
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
detailed_placement

# Hold repair
# The scan input pins keep their hold checks with scan_en held at 0, so shift paths are repaired here too.
# Most of the misses are scan links from one flop to the next, so the delay cells are freed for this step.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
set_dont_use $::env(DONT_USE_CELLS)
source flow/err_channel.tcl
legalise_clear_of_err_channel
check_placement -verbose
global_connect

write_db $::env(STAGE_OUT)
