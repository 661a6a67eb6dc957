# Hold endpoints under a margin at FF, counted by class, in one mode
# Classes: scan input links (SI pins), port inputs (paths that start at an input port), macro
# inputs, output ports, and functional register to register (every other endpoint).
# PARASITICS: placement, global_routing, or a SPEF file read for both corners.
source flow/load_corners.tcl
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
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
set margin [expr {$::env(HOLD_MARGIN_PS) * 1.0}]
set classes {scan_input port_input macro_input output_port register}
foreach class $classes {
  dict set count $class 0
  dict set worst $class ""
}
set ends [find_timing_paths -path_delay min -corner fast -slack_max $margin \
  -group_path_count 1000000 -endpoint_path_count 1]
set lines {}
foreach path_end $ends {
  set end [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  set slack [get_property $path_end slack]
  if {[get_property $end is_port]} {
    set class output_port
  } elseif {[get_property $start is_port]} {
    set class port_input
  } elseif {[string match fakeregfile_* [get_property [$end instance] ref_name]]} {
    set class macro_input
  } elseif {[get_property $end lib_pin_name] eq "SI"} {
    set class scan_input
  } else {
    set class register
  }
  dict incr count $class
  set low [dict get $worst $class]
  if {$low eq "" || $slack < $low} { dict set worst $class $slack }
  lappend lines [list $slack $class [get_full_name $start] [get_full_name $end]]
}
set report [open $::env(REPORT) w]
puts $report "[file tail $::env(STAGE_IN)], $::env(PARASITICS) parasitics, $::env(SDC_FILES), hold at fast under $margin ps"
foreach class $classes {
  set low [dict get $worst $class]
  set text [format "%-12s %6d" $class [dict get $count $class]]
  if {$low ne ""} { append text [format "  worst %6.1f ps" $low] }
  puts $report $text
  puts $text
}
puts $report [format "%-12s %6d" total [llength $ends]]
puts [format "%-12s %6d" total [llength $ends]]
foreach line [lsort -real -index 0 $lines] {
  lassign $line slack class start end
  puts $report [format "%7.1f  %-12s %s -> %s" $slack $class $start $end]
}
close $report
