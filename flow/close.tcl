# Closing ECO on the routed database: clock leaf drive, slew and hold on extracted parasitics
source flow/load_corners.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set stage_dir [file dirname $::env(STAGE_OUT)]

# Extracted parasitics of the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/routed.spef
foreach corner {slow fast} { read_spef -corner $corner $stage_dir/routed.spef }
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Placement and masters before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The edits inside an incremental route
# A full global route here gave every net new guides, and the router then took up all wires again.
global_route -start_incremental

# Clock leaf drive
# A leaf buffer whose register clock pins see more than 60 ps at the slow corner is resized up,
# since sign-off allows 60 ps at typical. The tree keeps its shape.
set strong [lindex [get_lib_cells */BUFx16f_ASAP7_75t_L] 0]
set slow_leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 60.0} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {[get_property $cell ref_name] ne "BUFx12_ASAP7_75t_L"} continue
  dict set slow_leaves [get_full_name $cell] $cell
}
dict for {name cell} $slow_leaves {
  replace_cell $cell $strong
  puts "clock leaf $name resized to BUFx16f_ASAP7_75t_L"
}

# Slew with a margin, then hold
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 3 -setup_margin 0 -verbose
set_dont_use $::env(DONT_USE_CELLS)

# Only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets of new, resized and moved cells and of their neighbours lose their wires and are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed $name
}
set released [eco_release_wires $block $changed]
puts "closing ECO: [llength $changed] instances added, resized or moved, $released nets rerouted"
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/congestion_close.rpt
puts "guides cleared on [eco_clear_routed_guides $block] routed nets"

detailed_route -output_drc $stage_dir/close_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $stage_dir/antennas.rpt
write_db $::env(STAGE_OUT)
