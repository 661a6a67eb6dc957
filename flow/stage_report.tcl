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
line "[file tail $::env(STAGE_IN)], $::env(PARASITICS) parasitics, func mode"
proc slack {corner side} { format %.1f [expr {[sta::worst_slack_scene $corner $side] * 1e12}] }
proc total {corner side} { format %.1f [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e12}] }
line "setup WNS [slack slow max] ps, TNS [total slow max] ps at slow"
line "hold WNS [slack fast min] ps, TNS [total fast min] ps at fast"
line "hold WNS [slack slow min] ps, TNS [total slow min] ps at slow"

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
  dict set registers [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to $ports_out -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set registers [get_full_name [[get_property $path startpoint] instance]] 1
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

# Clock slew at register clock pins, worst corner
set worst 0
foreach pin [sta::all_registers -clock_pins] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
line "clock pin slew up to [format %.1f $worst] ps"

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
