# Router rule check around the closing ECO's routed nets
# Reads STAGE_IN, takes the box around the wires of the nets in ROUTE_NETS (and RELEASED) in
# BOX_ODB's routed form, and writes the detailed router's own rule markers inside it to MARKERS_OUT.
# Run on the closed database and on the database before the ECO, the difference names the places
# where the scratch route, which does not check corner or line-end rules against held wiring, left
# a conflict. This steers the next route; it is no sign-off check.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The check runs on gcells of 2.43 um (tiles of 17 um): on the global route's grid of 0.57 um it
# reported markers at tile edges in clean wiring (98 in the box of trial E11 on the detailed route
# of record), and none on this grid.
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {int(2.43 * $dbu)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
lassign [split $::env(MARKER_BOX)] x0 y0 x1 y1
set box [list [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]]
drt::check_drc -box $box -output_file $::env(MARKERS_OUT) -marker_name close
set count [[$block findMarkerCategory close] getMarkerCount]
puts "router rule markers in ($x0 $y0) ($x1 $y1) um: $count"
