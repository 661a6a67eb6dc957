# Closing ECO result: antennas, extracted timing and clock pin slew
source flow/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
set stage_dir [file dirname $::env(STAGE_IN)]

check_antennas -report_file $stage_dir/antennas.rpt

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/closed.spef
foreach corner {slow fast} { read_spef -corner $corner $stage_dir/closed.spef }
report_worst_slack -max
report_worst_slack -min

# Slowest register clock pin edge
set worst_slew 0.0
set worst_pin {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts "worst register clock pin slew at slow [format %.1f $worst_slew] ps ($worst_pin)"
