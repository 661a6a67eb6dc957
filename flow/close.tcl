# Closing ECO on the routed database: long clock nets split in two, spares off the macro strips
source flow/load_corners.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set stage_dir [file dirname $::env(STAGE_OUT)]

# Extracted parasitics of the routed wires
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Placement and masters before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Clock nets split in two
# On A2 the far clock pins of a long leaf saw 75 ps at slow and 70 ps at fast, so the wire sets the
# slew, not the driver (BUFx16f gave 71 ps, BUFx24 69 ps). In Q2 the same held for two nets inside
# the tree, whose buffer inputs saw 77.0 and 68.6 ps at slow (73.7 and 62.6 ps at typical, against
# 60 ps at every tree pin): a BUFx24 driver gave 70.5 and 59.6 ps at slow on the routed wires, and
# one net's buffer stood 30 um from all of its sinks. A clock net driven by a cell, with a sink pin
# (register, macro or clock cell input) over the limit at slow, is cut at the median of its sinks
# along its longer side. A copy of its buffer, fed from the same net, drives the half that lies away
# from the buffer, and the buffer moves to the middle of the half it keeps.
set slew_limit 60.0
set leaves [dict create]
foreach db_net [sta::find_all_clk_nets] {
  set net [sta::find_net [$db_net getName]]
  foreach pin [get_pins -of_objects $net] {
    if {![[sta::sta_to_db_pin $pin] isInputSignal]} continue
    if {[get_property $pin slew_max] <= $slew_limit} continue
    set has_driver 0
    foreach iterm [$db_net getITerms] { if {[$iterm isOutputSignal]} { set has_driver 1 } }
    if {!$has_driver} {
      puts "clock net [$db_net getName]: [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps, driven by a port, not split"
      continue
    }
    dict set leaves [$db_net getName] $db_net
  }
}
set split_count 0
dict for {name net} $leaves {
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[$iterm getAvgXY]]
    }
  }
  set buffer [$driver getInst]
  set source_net [[$buffer findITerm A] getNet]
  set xs [lmap sink $sinks { lindex $sink 2 }]
  set ys [lmap sink $sinks { lindex $sink 3 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 2 : 3}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  lassign [$driver getAvgXY] found buffer_x buffer_y
  set buffer_at [expr {$axis == 2 ? $buffer_x : $buffer_y}]
  set low_mean [expr {[tcl::mathop::+ {*}[lmap sink $low { lindex $sink $axis }]] / double([llength $low])}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $high { lindex $sink $axis }]] / double([llength $high])}]
  set far [expr {abs($buffer_at - $low_mean) > abs($buffer_at - $high_mean) ? $low : $high}]
  set near [expr {$far eq $low ? $high : $low}]

  incr split_count
  set copy [odb::dbInst_create $block [$buffer getMaster] "clkbuf_split_$split_count"]
  set copy_net [odb::dbNet_create $block "clknet_split_$split_count"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $source_net

  # The tree's double-spacing rule on the feeding net left two markers against held wires in the
  # scratch route (trial E7), so the rerouted net takes the default rule. It is under 20 um long.
  $source_net setNonDefaultRule NULL
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink iterm found x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set sum_x 0
  set sum_y 0
  foreach sink $near {
    lassign $sink iterm found x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $near]}] [expr {$sum_y / [llength $near]}]

  # The leaf's old wire still reaches the sinks that moved
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "clock net $name: [llength $sinks] sinks, [llength $far] moved to [$copy getName], [$buffer getName] moved to the other [llength $near]"
}

# Hold on the routed wires
# Trial E10 repaired six hold endpoints on a wire-load estimate. Here the repair reads the routed
# wires' extraction, and only the split leaves' new nets go without parasitics.
# A buffered net loses its extracted wire in timing, so its other loads arrive early, as they do
# once the net is shorter. In trial E24 one such load lost 4.5 ps and was not repaired, so the
# repair runs again until a round adds nothing.
source flow/close_hold.tcl
for {set round 1} {$round <= $::env(CLOSE_HOLD_ROUNDS)} {incr round} {
  puts "closing ECO hold round $round"
  if {[close_hold_repair $::env(CLOSE_HOLD_TARGET_PS) $::env(CLOSE_HOLD_SETUP_MARGIN_PS)] == 0} break
}

# Spare cells on a macro's halo or pin strip
# In Q2 the spare placement left spare_g006_tie_0 0.05 um inside the strip of u_efft.u_line32's
# macro, which the spare check (specification, Spare cells) rejects. Such a spare moves out in the
# legalisation, with the macro grown by halo and strip blocked as the check grows it.
set dbu [$block getDbUnitsPerMicron]
set grow [expr {round(($::env(MACRO_HALO_UM) + $::env(PIN_STRIP_UM)) * $dbu)}]
set strip_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend strip_boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
set stray_spares {}
foreach inst [$block getInsts] {
  if {![string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
  set box [$inst getBBox]
  foreach strip $strip_boxes {
    lassign $strip x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend stray_spares [$inst getName]
      break
    }
  }
}
puts "closing ECO: [llength $stray_spares] spares on a macro's halo or pin strip: $stray_spares"

# Only new, resized and moved cells move in legalisation, and none into the error-return channel
source flow/err_channel.tcl
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lsearch -exact $stray_spares $name] >= 0} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $before $name] ne $now} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set strip_blockages {}
if {[llength $stray_spares]} {
  foreach strip $strip_boxes { lappend strip_blockages [odb::dbBlockage_create $block {*}$strip] }
}

# Clock wires on M1, V1 and M2 near the new and moving cells
# A new cell over such a wire releases its clock net to the scratch route. In trial E24 that
# rerouted 27 clock leaves and moved a register's clock edge by 3.7 ps. Each wire shape within
# 20 um of a new cell gets a placement blockage for the legalisation, widened as the scratch
# route's footprint test is, so that no clock net is released.
set tile [expr {10 * [$block getDbUnitsPerMicron]}]
set near [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now && [lsearch -exact $stray_spares $name] < 0} continue
  lassign [$inst getLocation] x y
  for {set i -2} {$i <= 2} {incr i} {
    for {set j -2} {$j <= 2} {incr j} { dict set near [expr {$x / $tile + $i}],[expr {$y / $tile + $j}] 1 }
  }
}
set clock_blockages {}
set boxes [open $::env(CLOCK_BOXES)]
foreach line [split [read $boxes] \n] {
  if {$line eq ""} continue
  lassign $line x0 y0 x1 y1
  if {![dict exists $near [expr {$x0 / $tile}],[expr {$y0 / $tile}]]} continue
  lappend clock_blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
}
close $boxes
puts "closing ECO: [llength $clock_blockages] clock wire shapes kept clear of new cells"

legalise_clear_of_err_channel
foreach blockage [concat $clock_blockages $strip_blockages] { odb::dbBlockage_destroy $blockage }
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets of new, resized and moved cells lose their wires and are routed again
# Trial E10 released the nets of every cell within a micron as well (364 nets for 8 cells), and each
# rerouted net can meet held wiring at a corner or line end that the scratch router does not check.
# Now only the cells' own nets are released here, and the scratch route releases the nets whose
# wires cross a new cell on M1, V1 or M2 (scripts/eco_scratch_route.py, TOUCHED_INSTS).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed $name
}
set released 0
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr released
    }
  }
}
set touched [open $::env(TOUCHED_INSTS) w]
puts $touched [join $changed \n]
close $touched
puts "closing ECO: [llength $changed] instances added, resized or moved, $released more nets to route"

# Nets that the routing markers of an earlier trial named
# The scratch router does not flag corner spacing or line-end rules against held wiring. Both nets
# of each such marker are routed again here, without a non-default rule.
set odb_names [dict create]
foreach net [$block getNets] { dict set odb_names [string map {\\ {}} [$net getName]] $net }
set reroute [open $::env(CLOSE_REROUTE)]
set marked 0
foreach line [split [read $reroute] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![dict exists $odb_names $line]} { error "net $line of $::env(CLOSE_REROUTE) is not in the database" }
  set net [dict get $odb_names $line]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net setNonDefaultRule NULL
  incr marked
}
close $reroute
puts "closing ECO: $marked nets of marked places routed again"

# Nets of the markers that the detailed route left, since it stops before its stubborn-tiles pass
set router_nets [open $::env(ROUTER_NETS)]
set left 0
foreach line [split [read $router_nets] \n] {
  if {$line eq ""} continue
  set name [string map {\\ {}} $line]
  if {![dict exists $odb_names $name]} { error "net $line of the router's markers is not in the database" }
  set net [dict get $odb_names $name]
  if {[$net isSpecial]} {
    puts "closing ECO: router marker on supply net $name, which is not routed again"
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net setNonDefaultRule NULL
  incr left
}
close $router_nets
puts "closing ECO: $left nets of the detailed route's markers routed again"
global_connect

# The routing itself runs in a scratch database, where every other net is held as special wiring
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
set route_list [open $::env(ROUTE_NETS) w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts $route_list [$net getName]
}
close $route_list
