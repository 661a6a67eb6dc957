# Revision B on the routed revision A database
source flow/load_corners.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir [file dirname $::env(STAGE_OUT)]

# Parasitics extracted from revision A's wires
# The error-return nets keep their old parasitics after the pin move, a few um of wire where there will be
# up to 90. That is the early side for hold and costs setup a few ps against more than 200 of slack.
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }

# Cells as revision A left them
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE BLOCK}} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set budget [expr {int([dict size $start] * $::env(ECO_TOUCH_PCT) / 100.0)}]

# Fill goes, and comes back after the route
remove_fillers

# Error-return pins
# The group turns the south-east corner: each pin lands on the south edge as far from the corner as it
# stood on the east edge, at the same pitch, so its port flop stays about as near.
set die [$block getDieArea]
set moving {}
foreach bterm [$block getBTerms] {
  if {![string match err_* [$bterm getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  lappend moving [list $bterm [expr {$y - [$die yMin]}]]
}
set moving [lsort -integer -index 1 $moving]
set count [llength $moving]
set corner_gap [lindex $moving 0 1]
set pitch [expr {double([lindex $moving end 1] - $corner_gap) / ($count - 1)}]

# Layer and size of the pins already on the south edge, and the stretch east of them and of every macro
set west_end [$die xMin]
foreach bterm [$block getBTerms] {
  if {[string match err_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} continue
      set layer [[$box getTechLayer] getName]
      set pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
      set west_end [expr {max($west_end, [$box xMax])}]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set halo [$inst getHalo]
  set reach [expr {[[$inst getBBox] xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}]
  set west_end [expr {max($west_end, $reach)}]
}
set needed [expr {2 * $corner_gap + ($count - 1) * $pitch}]
set free [expr {[$die xMax] - $west_end}]
if {$needed > $free} {
  error "the error-return pins need [expr {$needed / $dbu}] um of the south edge, and [expr {double($free) / $dbu}] um are free"
}

# The moved ports' nets lose their wires and are routed again
set moved_pins {}
foreach entry $moving {
  lassign $entry bterm gap
  set x [expr {double([$die xMax] - $gap) / $dbu}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  lappend moved_pins [format "%-11s east edge %7.3f um up, south edge %7.3f um along" [$bterm getName] [expr {double($gap) / $dbu}] $x]
  set net [$bterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Held nets that the new error-return wires pass too close to
# The scratch router does not flag corner spacing against held wiring, so the nets that a trial's
# markers named are routed again together with the error-return nets. Names belong to one route, so
# a name that this database lacks stops the ECO.
set reroute [open $::env(REVB_REROUTE)]
foreach name [split [read $reroute] \n] {
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name of $::env(REVB_REROUTE) is not in the database" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $reroute

# Port paths
# Repair may change only the cells between a port and its flop, and the nets that feed nothing else.
# Everything else stays dont_touch, the clock tree and the macros included.
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set on_path {}
set path_nets {}
foreach {direction ports} {-from {br_* err_*} -to out_*} {
  set paths [find_timing_paths $direction [get_ports $ports] -path_delay min_max -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} continue
      set cell [get_cells -of_objects $pin]
      dict set on_path [get_full_name $cell] $cell
      set net [get_nets -of_objects $pin]
      dict set path_nets [get_full_name $net] $net
    }
  }
}
set port_flops {}
set free_cells {}
dict for {name cell} $on_path {
  if {[dict exists $registers $name]} {
    lappend port_flops $cell
  } else {
    lappend free_cells $cell
  }
}
set free_nets {}
dict for {name net} $path_nets {
  set inside 1
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {![dict exists $on_path [get_full_name [get_cells -of_objects $load]]]} { set inside 0 }
  }
  if {$inside} { lappend free_nets $net }
}
puts "port paths: [llength $port_flops] flops, [llength $free_cells] other cells, [llength $free_nets] of [dict size $path_nets] nets free"
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch $free_cells
unset_dont_touch $free_nets

# Repair on the port paths
repair_design
repair_timing -setup -setup_margin 10 -verbose

# Hold buffers go in front of the port flops, so these are free for hold repair, which resizes nothing.
# Half of the budget goes to new buffers, since legalising one can push a neighbour aside. The margin
# is the closing ECO's target, above the 6 ps that the specification keeps at every corner.
unset_dont_touch $port_flops
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set buffer_percent [expr {50.0 * $budget / [dict size $start]}]
repair_timing -hold -hold_margin $::env(REVB_HOLD_MARGIN_PS) -setup_margin 0 -max_buffer_percent $buffer_percent -verbose
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Touched cells against the budget
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE BLOCK}} continue
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start $name] master location orient
  if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
}
set touched [expr {[llength $added] + [llength $resized] + [llength $moved]}]
set share [format %.3f [expr {100.0 * $touched / [dict size $start]}]]
if {$touched > $budget} {
  error "the ECO touched $touched instances ($share%), over its budget of $budget ($::env(ECO_TOUCH_PCT)%)"
}

# Nets of touched cells and of their neighbours lose their wires
# The routing itself runs in a scratch database (scripts/eco_scratch_route.py), where every other net
# is held as special wiring. An incremental route here found hundreds of violations in its first pass
# in places where it routed nothing.
eco_release_wires $block [concat $added $resized $moved]
global_connect
set rerouted 0
set route_list [open $::env(ROUTE_NETS) w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts $route_list [$net getName]
  incr rerouted
}
close $route_list

# Report
set report [open $::env(REPORT) a]
puts $report "ECO on [file tail $::env(STAGE_IN)]"
puts $report "  [llength $moving] error-return pins moved to $layer on the south edge, pitch [format %.3f [expr {$pitch / $dbu}]] um"
foreach line $moved_pins { puts $report "    $line" }
puts $report "  [dict size $start] instances before, $touched touched ($share%, budget $budget), $rerouted nets rerouted"
foreach {what names} [list added $added resized $resized moved $moved] {
  puts $report "    $what [llength $names]: [lsort $names]"
}
puts $report ""
close $report

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
