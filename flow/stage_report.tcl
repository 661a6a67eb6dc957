# Timing, clock and Vt summary of a stage, setup at SS and hold at FF
source flow/load_corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
    estimate_parasitics -global_routing
  }
  default {
    foreach corner {slow fast} { read_spef -corner $corner $::env(PARASITICS) }
  }
}
set summary [open $::env(REPORT) w]
proc line {text} {
  puts $::summary $text
  puts $text
}

# Slack
# Hold is read twice: in functional mode, and with scan_en free for the shift paths.
line "[file tail $::env(STAGE_IN)], $::env(PARASITICS) parasitics, func mode"
line "setup WNS [format %.1f [sta::worst_slack_corner [sta::find_corner slow] max]] ps at slow"
line "setup TNS [format %.1f [sta::total_negative_slack_corner_cmd [sta::find_corner slow] max]] ps at slow"
line "hold WNS [format %.1f [sta::worst_slack_corner [sta::find_corner fast] min]] ps at fast"
line "hold TNS [format %.1f [sta::total_negative_slack_corner_cmd [sta::find_corner fast] min]] ps at fast"
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
line "hold WNS [format %.1f [sta::worst_slack_corner [sta::find_corner fast] min]] ps at fast, scan_en free"
line "hold WNS [format %.1f [sta::worst_slack_corner [sta::find_corner slow] min]] ps at slow, scan_en free"
set_case_analysis 0 [get_ports scan_en]

# Clock arrival at the registers
lassign [::clock_arrival::measure clk] name pins means
foreach corner {slow fast} {
  set low 1e9
  set high -1e9
  dict for {pin corners} $pins {
    set time [dict get $corners $corner]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  set mean [dict get $means $corner]
  line "clock arrival at $corner: mean [format %.1f [expr {$mean * 1e12}]] ps, [format %.1f [expr {$low * 1e12}]] to [format %.1f [expr {$high * 1e12}]] ps over [dict size $pins] registers"
}

# Registers on port paths against the mean
set ports_in [get_ports {br_* err_* scan_in*}]
set ports_out [get_ports {out_* scan_out*}]
set registers {}
foreach path [find_timing_paths -from $ports_in -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set registers [get_full_name [get_property [get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to $ports_out -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set registers [get_full_name [get_property [get_property $path startpoint] instance]] 1
}
set worst 0
set worst_name ""
dict for {pin corners} $pins {
  set register [get_full_name [$pin instance]]
  if {![dict exists $registers $register]} continue
  dict for {corner time} $corners {
    set off [expr {abs($time - [dict get $means $corner]) * 1e12}]
    if {$off > $worst} {
      set worst $off
      set worst_name "$register at $corner"
    }
  }
}
line "port registers: [dict size $registers], farthest [format %.1f $worst] ps from the mean ($worst_name)"

# Clock slew at register clock pins
foreach corner {slow fast} {
  set worst 0
  foreach pin [sta::all_registers -clock_pins] {
    foreach rise_fall {rise fall} {
      set slew [sta::time_sta_ui [sta::pin_slew $pin [sta::find_corner $corner] $rise_fall max]]
      set worst [expr {max($worst, $slew)}]
    }
  }
  line "clock pin slew at $corner up to [format %.1f $worst] ps"
}

# Cells and Vt share
set cells 0
set slvt 0
set area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}
line "cells $cells, area [format %.0f $area] um2, SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
close $summary

report_clock_skew >> $::env(REPORT)
report_clock_latency >> $::env(REPORT)
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
