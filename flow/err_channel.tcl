# Hold cells out of revision B's error-return channel
# Revision B brings the err_ wires in at the east end of the south edge, and its ECO route keeps
# to that channel, so hold buffers must not stand there. For the legalisation after a repair the
# channel gets a placement blockage, and every other cell in it is held FIXED, so that only the
# hold buffers move out, to the nearest free sites. Hold buffers carry their delay in the cell, so
# the few um of wire change little.
proc legalise_clear_of_err_channel {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set x_low [expr {[$die xMax] - round($::env(ERR_CHANNEL_LENGTH_UM) * $dbu)}]
  set y_high [expr {[$core yMin] + round($::env(ERR_CHANNEL_DEPTH_UM) * $dbu)}]

  # Cells in the channel
  set held {}
  set moving 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $x_low || [$box yMin] >= $y_high} continue
    if {[regexp {^(hold|scan_hold_|close_hold_)} [$inst getName]]} {
      incr moving
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus "FIRM"
    lappend held $inst
  }

  set blockage [odb::dbBlockage_create $block $x_low [$core yMin] [$core xMax] $y_high]
  detailed_placement
  odb::dbBlockage_destroy $blockage
  foreach inst $held { $inst setPlacementStatus "PLACED" }
  puts "error-return channel: $moving hold buffers moved out, [llength $held] other cells held in place"
}
