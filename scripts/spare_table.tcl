# Spare-cell groups with their nearest clock leaf, as a reStructuredText table

read_db $::env(CHECK_ODB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Corners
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
if {$::env(CHECK_SPEF) ne ""} {
  foreach corner {slow fast typical} { read_spef -corner $corner $::env(CHECK_SPEF) }
  set parasitics "extracted parasitics from $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

# Groups and leaf buffers
set prefix $::env(SPARE_PREFIX)
set groups {}
set leaves {}
set points {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set leaf [string match clkbuf_leaf_* $name]
  if {!$leaf && ![regexp "^[string map {. \\.} $prefix](g\\d+)_" $name -> group]} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$leaf} {
    lappend leaves [list $inst $x $y]
    continue
  }
  set master [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] ""]
  dict update groups $group entry { dict incr entry $master }
  if {[[$inst getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
    dict lappend points $group [list $x $y]
  }
}
if {![dict size $groups]} { error "no $prefix groups in $::env(CHECK_ODB)" }
if {![llength $leaves]} { error "no clkbuf_leaf_ buffers in $::env(CHECK_ODB)" }

# Worst slew at a leaf net's sinks
# The timer gives the slew of one corner only as text, in its own time unit.
set scene [list [sta::find_scene typical]]
proc leaf_slew {net_name} {
  global scene
  set worst 0
  set sinks 0
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input"} { continue }
    incr sinks
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set text [sta::Vertex_slew_scenes_string $vertex $edge $scene max 0 3]
      if {![string is double -strict $text]} { error "slew of [get_full_name $pin] at typical unread: '$text'" }
      set worst [expr {max($worst, [sta::time_ui_sta $text] * 1e12)}]
    }
  }
  if {!$sinks} { error "leaf net $net_name has no sink pins" }
  return $worst
}

# Rows
set limit $::env(CLOCK_SLEW_LIMIT_PS)
set rows {}
set spares 0
set ties 0
foreach group [lsort [dict keys $groups]] {
  if {![dict exists $points $group]} { error "group $group has no spares besides its tie cells" }
  set xs {}
  set ys {}
  foreach point [dict get $points $group] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set best ""
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
  }
  lassign $best buffer distance
  set net [[$buffer getFirstOutput] getNet]
  if {$net eq "NULL"} { error "leaf buffer [$buffer getName] drives no net" }
  set net_name [$net getName]
  if {![info exists slew($net_name)]} { set slew($net_name) [leaf_slew $net_name] }

  set cells {}
  dict for {master count} [dict get $groups $group] {
    lappend cells [expr {$count > 1 ? "$count $master" : $master}]
    if {[string match TIE* $master]} { incr ties $count } else { incr spares $count }
  }
  lappend rows [list $group [format %.1f $x] [format %.1f $y] [join $cells ", "] [$buffer getName] \
    [format %.1f $distance] [format %.1f $slew($net_name)] [format %.1f [expr {$limit - $slew($net_name)}]]]
}

# Table
set header [list Group "x (um)" "y (um)" Cells "Nearest clock leaf" "Distance (um)" "Slew at TT (ps)" "Headroom (ps)"]
set widths {}
foreach title $header { lappend widths [string length $title] }
foreach row $rows {
  set column 0
  foreach text $row {
    lset widths $column [expr {max([lindex $widths $column], [string length $text])}]
    incr column
  }
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc line {widths texts} {
  string trimright [join [lmap width $widths text $texts { format %-*s $width $text }] "  "]
}

set file [open $::env(SPARE_TABLE) w]
puts $file "Spare cell groups"
puts $file "================="
puts $file ""
puts $file "Generated by scripts/spare_table.tcl from $::env(CHECK_ODB), with $parasitics."
puts $file ""
puts $file "The design holds [llength $rows] groups with $spares spares and $ties tie cells.\
  A group's centre is the centroid of its spares, tie cells left out.\
  Its nearest clock leaf is the leaf or macro clock buffer at the least Manhattan distance from that centre,\
  and the slew is the worst at the sink pins of that buffer's net at TT, with its headroom against the $limit ps clock slew limit."
puts $file ""
puts $file $rule
puts $file [line $widths $header]
puts $file $rule
foreach row $rows { puts $file [line $widths $row] }
puts $file $rule
close $file
puts "spare-table: [llength $rows] groups written to $::env(SPARE_TABLE)"
