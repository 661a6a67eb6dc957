# Port slacks of a routed database at both corners, from extracted parasitics
source flow/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The platform's rules hold one process corner, so one SPEF serves both timing corners.
set spef [file dirname $::env(REPORT)]/$::env(LABEL).spef
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }

# Worst slack of each port group
set report [open $::env(REPORT) a]
puts $report "Port slacks $::env(LABEL) the ECO, [file tail $::env(STAGE_IN)], func mode (ps)"
puts $report [format "  %-18s %10s %10s %10s %10s" group "setup SS" "setup FF" "hold SS" "hold FF"]
foreach {group direction ports} {
  "branch inputs" -from br_*
  "error inputs" -from err_*
  "combined outputs" -to out_*
} {
  set row [format "  %-18s" $group]
  foreach {side corner} {max slow max fast min slow min fast} {
    set path [lindex [find_timing_paths $direction [get_ports $ports] -path_delay $side -corner $corner] 0]
    if {$path eq ""} { error "no $side path $direction $ports at $corner" }
    append row [format " %10.1f" [get_property $path slack]]
  }
  puts $report $row
}
puts $report ""
close $report
