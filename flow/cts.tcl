# Clock tree and post-tree timing repair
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

# Tree
# The tree stays LVT, and the tree builder finds no layout for an SLVT dummy load anyway.
set_dont_use *_ASAP7_75t_SL
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# Macro clock pins onto the nearest leaf net
# A leaf net is one that a tree buffer drives and that reaches flops directly.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[string match {*DF*} [[[$load getInst] getMaster] getName]]} {
      lappend leaves $inst $net
      break
    }
  }
}
foreach {iterm old_net} $macro_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach {buffer net} $leaves {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  $iterm connect $nearest
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$nearest getName], [format %.1f [expr {$best / 1000.0}]] um away"
}
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement

# Constraints against the built tree
# Port budgets now refer to the mean register clock arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns
report_worst_slack -min

# Setup repair in functional mode
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
detailed_placement

# Hold repair with scan enable free
# Shift paths from one scan flop to the next need hold buffers too, and they are only timed when
# scan_en is not held. Its own port paths are left alone, since both modes hold it constant.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 15 -setup_margin 0 -verbose
detailed_placement
check_placement -verbose
global_connect

write_db $::env(STAGE_OUT)
