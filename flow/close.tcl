# Closing ECO on the routed database: clock port buffer, tie fanout, slew and hold on extracted parasitics
source flow/load_corners.tcl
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

# Clock port buffer
# The clk pin is on the south edge and the root buffer near the middle of the core, so the port's
# driver alone gave the root buffer input 71 ps of slew at typical. A BUFx16f at the pin drives that wire.
set port [$block findBTerm clk]
set tree_net [$port getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_port]
set port_net [odb::dbNet_create $block clk_port]
$port_net setSigType CLOCK
$port connect $port_net
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $tree_net
set pin_box [[lindex [$port getBPins] 0] getBBox]
$buffer setLocation [expr {[$pin_box xMin] - 1000}] [expr {[$pin_box yMax] + 3000}]
$buffer setPlacementStatus PLACED

# Tie cells
# A TIEHIx1 that fed four constant flops across the statistics unit gave their D pins 3.1 ns of slew,
# so every tie load gets a tie cell of its own beside it.
foreach port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 -max_fanout 1 $port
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

# Nets of new, resized and moved cells lose their wires and are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "closing ECO: $changed instances added, resized or moved, [dict size $touched] nets rerouted"
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/congestion_close.rpt

detailed_route -output_drc $stage_dir/close_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $stage_dir/antennas.rpt
write_db $::env(STAGE_OUT)
