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
# M2 and M3 are held back more than the layers above: with 0.5 on M2 and 0.25 elsewhere the detailed
# route's violations sat on M2 and M3 while M5 to M7 stayed nearly empty (runs T2 and T4).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.4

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

# Hold in two rounds, each with the scan input links' own margin
# Legalisation and the incremental route after one round took up to 9 ps back from the margin in
# A2, so a second round repairs on the legalised placement and its new routes. Functional hold
# cells may take setup down to HOLD_SETUP_MARGIN_PS and no further.
source flow/scan_hold.tcl
source flow/err_channel.tcl
foreach round {1 2} {
  if {$round > 1} { estimate_parasitics -global_routing }
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS) -verbose
  scan_hold_insert $::env(SI_HOLD_MARGIN_PS)
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  legalise_clear_of_err_channel
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_timing_$round.rpt
}
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

write_guides [file rootname $::env(STAGE_OUT)].guide
write_db $::env(STAGE_OUT)
