# Clock tree
source flow/load_corners.tcl
read_sdc $::env(FUNC_SDC)
read_sdc $::env(SCAN_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Macro clock pins off the tree
# The tree builder gives the macros a tree of their own, clocked well before the registers that take
# their read data, so their clock pins leave the net here and join the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk}} continue
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Tree, all LVT
set_dont_use *_ASAP7_75t_SL
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# Macro clock buffers
# Each macro clock pin loads 25 fF, as much as fifty flops, and a leaf net that took both pins of a
# macro reached it 50 ps after the flops, which left the write data 37 ps short of hold at FF.
# Each macro instead gets a BUFx12 of its own beside its clock pins, fed from the net that feeds
# the leaf buffer nearest to it, so it sits at the same depth as the register leaves.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  lappend leaves $inst
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_nets [dict create]
foreach {iterm old_net} $macro_clocks {
  dict lappend macro_nets [$iterm getInst] $iterm
}
dict for {macro iterms} $macro_nets {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set name [string map {. _} [$macro getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }

  # Beside the clock pins, just outside the halo on the pin side
  set box [$macro getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 3000}]
  } else {
    set x [expr {[$box xMax] + 1500}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[$macro getName] clocked by [$buffer getName] from [$parent getName], leaf [$nearest getName] [format %.1f [expr {$best / 1000.0}]] um away"
}
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
global_connect

write_db $::env(STAGE_OUT)
