# One mode's constraints as the built tree and the extracted wires give them
source flow/load_corners.tcl
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 2 $::env(SDC_OUT)
