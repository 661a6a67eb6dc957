# Placed timing at the slow corner, functional mode
source flow/load.tcl
read_sdc $::env(FUNC_SDC)
read_sdc $::env(SCAN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set summary [open $report w]
puts $summary "calpe_fdc placed, SS 0.63 V 100 C, LVT, func mode, OCV and uncertainty in, placement parasitics"
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
puts $summary "worst setup slack [format %.1f [get_property $worst slack]] ps at [get_full_name [get_property $worst endpoint]]"
puts $summary "total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

# Port margins that revision B needs
foreach {group ports target} {
  "branch inputs" br_* 113
  "error inputs" err_* 0
  "combined outputs" out_* 95
} {
  if {[string match out_* $ports]} {
    set paths [find_timing_paths -to [get_ports $ports] -path_delay max]
  } else {
    set paths [find_timing_paths -from [get_ports $ports] -path_delay max]
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $summary "$group ($ports) worst setup slack [format %.1f $slack] ps, needs $target"
}
puts $summary ""
close $summary

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -from [get_ports br_*] -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -to [get_ports out_*] -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -from [get_ports err_*] -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
