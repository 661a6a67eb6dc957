# Clock insertion delay, skew and slew of a database in functional mode
# Port registers against the mean arrival are judged by signoff's clocks check, not here.

read_db $::env(CHECK_ODB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Corners
# Arrival and skew are judged at the sign-off corners, the clock slew at typical. Only the Vt
# libraries that the database uses are read.
set vts {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    *_ASAP7_75t_L { dict set vts LVT 1 }
    *_ASAP7_75t_SL { dict set vts SLVT 1 }
  }
}
define_corners slow fast typical
foreach {corner process} {slow SS fast FF typical TT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt [dict keys $vts] {
      read_liberty -corner $corner [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
  }
  foreach lib $::env(MACRO_LIBS) { read_liberty -corner $corner $lib }
}

# Wire parasitics as the flow sets them
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# Functional constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set routed 1
    break
  }
}
if {$::env(CHECK_SPEF) ne ""} {
  foreach corner {slow fast typical} { read_spef -corner $corner $::env(CHECK_SPEF) }
  puts "parasitics: extracted, from $::env(CHECK_SPEF)"
} elseif {$routed} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -global_routing
  puts "parasitics: estimated from the global route (no SPEF given)"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement (no SPEF given, no global route in the database)"
}

# Clock tree pins and sinks
set tree_pins {}
set macro_pins {}
set nets [sta::find_all_clk_nets]
foreach db_net $nets {
  set net [sta::find_net [$db_net getName]]
  if {$net eq "NULL" || $net eq ""} { error "clock net [$db_net getName] not found by the timer" }
  foreach pin [get_pins -of_objects $net] {
    lappend tree_pins $pin
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend macro_pins $pin }
  }
  foreach port [get_ports -quiet -of_objects $net] { lappend tree_pins [sta::get_port_pin $port] }
}
if {![llength $nets]} { error "no clock net" }

lassign [::clock_arrival::measure clk] clock registers means
if {![dict size $registers]} { error "clk reaches no register through a propagated tree" }
set arrivals $registers
foreach pin $macro_pins {
  set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $corners clk]} { error "no clock arrival at [get_full_name $pin]" }
  dict set arrivals $pin [dict get $corners clk]
}
puts "sinks: [dict size $registers] register and [llength $macro_pins] macro clock pins;\
  [llength $tree_pins] pins on [llength $nets] clock nets"

# Insertion delay and skew
set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
set failures {}
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} $arrivals { lappend times [dict get $corners $corner] }
  set times [lsort -real $times]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts "$corner: insertion [ps $low] / [ps $mean] / [ps $high] ps (min/mean/max), skew [ps [expr {$high - $low}]] ps"
  if {$insertion_limit ne "" && $high * 1e12 > $insertion_limit} { lappend failures "insertion at $corner" }
}
if {$insertion_limit eq ""} {
  puts "insertion: no limit in the specification, figures only"
} else {
  puts "insertion: limit $insertion_limit ps"
}

# Slew at every clock tree pin
# The timer gives the slew of one corner only as text, in its own time unit.
set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
set sinks [dict keys $arrivals]
foreach corner {slow fast typical} {
  set scene [list [sta::find_scene $corner]]
  set worst 0
  set worst_name ""
  set worst_sink 0
  foreach pin $tree_pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set text [sta::Vertex_slew_scenes_string $vertex $edge $scene max 0 3]
      if {![string is double -strict $text]} { error "slew of [get_full_name $pin] at $corner unread: '$text'" }
      set slew($pin,$edge) [expr {[sta::time_ui_sta $text] * 1e12}]
      if {$slew($pin,$edge) > $worst} {
        set worst $slew($pin,$edge)
        set worst_name [get_full_name $pin]
      }
    }
  }
  foreach pin $sinks {
    if {![info exists slew($pin,rise)]} { error "clock pin [get_full_name $pin] is on no clock net" }
    set worst_sink [expr {max($worst_sink, $slew($pin,rise), $slew($pin,fall))}]
  }
  set worst_slew($corner) $worst
  puts "clock slew at $corner: up to [format %.1f $worst] ps ($worst_name), [format %.1f $worst_sink] ps at register and macro clock pins"
}
if {$worst_slew(typical) > $slew_limit} { lappend failures "clock slew at typical" }

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "clock-tree: clock slew [format %.1f $worst_slew(typical)] ps at typical (limit $slew_limit), $verdict"
if {[llength $failures]} {
  puts "failed: [join $failures {, }]"
  exit 1
}
