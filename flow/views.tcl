# Abstract and extracted parasitics of the finished block
read_db $::env(STAGE_IN)
set_thread_count $::env(THREADS)
set stem $::env(VIEWS_DIR)/$::env(DESIGN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Abstract
write_abstract_lef -bloat_occupied_layers $stem.lef

# The abstract blocks every layer over the die's bounding box, notch included, where the top places
# the carrier-recovery block. Each such box is replaced by the L's rectangles, cut at every corner's height.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [$point getX] [$point getY]]
}
set heights [lsort -integer -unique [lmap corner $corners { lindex $corner 1 }]]
set rectangles {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $start x1 y1
    lassign $end x2 y2
    if {$x1 == $x2 && min($y1, $y2) < $middle && $middle < max($y1, $y2)} { lappend crossings $x1 }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend rectangles [lmap value [list $left $bottom $right $top] { expr {double($value) / $units} }]
  }
}

set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }] \
  die_left die_bottom die_right die_top
set file [open $stem.lef]
set lines [split [read -nonewline $file] \n]
close $file
set replaced 0
set file [open $stem.lef w]
foreach line $lines {
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent left bottom right top]
      && $left == $die_left && $bottom == $die_bottom && $right == $die_right && $top == $die_top} {
    foreach rectangle $rectangles { puts $file "${indent}RECT  [join $rectangle] ;" }
    incr replaced
  } else {
    puts $file $line
  }
}
close $file
if {!$replaced} { error "no blockage over the die's bounding box in $stem.lef" }
puts "$replaced blockages cut to [llength $rectangles] rectangles of the outline"

# Parasitics
# The platform's rules hold one process corner, so one SPEF serves both timing corners.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef

# write_spef reports an empty extraction as information only
if {![file exists $stem.spef] || [catch {exec grep -c {^\*D_NET} $stem.spef} nets]} {
  error "no parasitics in $stem.spef"
}
puts "$nets nets in $stem.spef"
