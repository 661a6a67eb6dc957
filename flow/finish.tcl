# Fill, supplies and the final database, DEF and netlist
read_db $::env(STAGE_IN)
set_thread_count $::env(THREADS)
set stem [file rootname $::env(STAGE_OUT)]

# Fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_design_area

# Database and DEF
write_db $::env(STAGE_OUT)
write_def $stem.def

# Netlist
# Fill, decap and tap cells are left out, because sign-off and the gate-level testbench expect logic only.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $stem.v
