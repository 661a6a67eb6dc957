# Wires to release for an ECO route on a routed database

# Nets of the touched cells and of their neighbours lose their wires
# A neighbour's old wire can run where a new cell stands, and the router then stops on its pin with
# no access point (DRT-1231). Neighbours are the cells within a micron, and keep their clock nets.
proc eco_release_wires {block touched_names} {
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {5 * $dbu}]
  set cells_by_tile [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    dict lappend cells_by_tile "[expr {$x / $tile}],[expr {$y / $tile}]" $inst
  }

  set touched [dict create]
  set release [dict create]
  foreach name $touched_names {
    set inst [$block findInst $name]
    dict set touched $name 1
    dict set release $name $inst
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $dbu}]
    set y0 [expr {[$box yMin] - $dbu}]
    set x1 [expr {[$box xMax] + $dbu}]
    set y1 [expr {[$box yMax] + $dbu}]
    for {set tx [expr {$x0 / $tile - 1}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile - 1}]} {$ty <= $y1 / $tile} {incr ty} {
        if {![dict exists $cells_by_tile "$tx,$ty"]} continue
        foreach other [dict get $cells_by_tile "$tx,$ty"] {
          set near [$other getBBox]
          if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
          dict set release [$other getName] $other
        }
      }
    }
  }

  set released 0
  dict for {name inst} $release {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] eq "CLOCK" && ![dict exists $touched $name]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr released
      }
    }
  }
  return $released
}
