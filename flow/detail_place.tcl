# Electrical repair and detailed placement
source flow/load.tcl
read_sdc $::env(FUNC_SDC)
read_sdc $::env(SCAN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole design. Each load
# gets its own beside it, or the shared net spans the block (3.15 ns of slew).
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]

estimate_parasitics -placement

# Port buffers and electrical repair
# buffer_ports skips an input under case analysis, so scan_en is freed for these two steps
# and its fanout tree is built like any other.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# The detailed placer takes a partial blockage for a hard one and then rejects the endcaps inside it,
# so the pin-edge strips turn soft here and keep the cells that global placement left in them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} { $blockage setSoft }
}

detailed_placement

# Setup repair on placement parasitics
# Without it the combiner's long nets from the forward FFTs missed by 137 ps;
# resizing and rebuffering closed them in under a minute.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 200
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
