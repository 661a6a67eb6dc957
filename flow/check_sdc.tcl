# One mode's constraints against the netlist
source flow/load.tcl
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
check_setup -verbose
