# Timing model of the finished block at one corner
# Only that corner's Liberty is loaded: with both, the fast model takes the slow clock-to-output.
set process [dict get {slow SS fast FF} $::env(CORNER)]
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT SLVT} {
    read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
  }
}
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(STAGE_IN)
set_thread_count $::env(THREADS)
read_spef $::env(SPEF)

# Constraints without port drivers
# write_timing_model adds the clock port's driving cell to every arc, which the top would count twice,
# so set_driving_cell is made a no-op while the SDC is read. The SDC files stay as they are.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(MODEL_OUT)
