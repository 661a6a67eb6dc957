# Hold repair of the closing ECO, on the routed wires' extracted parasitics
# The detailed route takes back part of the global route's hold margin, and only extracted wires
# show how much. Each endpoint under the target at FF gets a hold buffer at its pin, sized to the
# shortfall, where its setup slack at SS covers three times the buffer's FF delay and a margin,
# since a hold buffer costs two to three times its FF delay at SS. Endpoints that cannot take one
# are listed and left. Buffer names count on across rounds, and the proc returns the number added.
set ::close_hold_count 0
proc close_hold_repair {target_ps setup_margin_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Hold buffers with their delay at FF and a light load, ps
  set cells {HB1xp67_ASAP7_75t_L 9.8 HB2xp67_ASAP7_75t_L 15.2 HB3xp67_ASAP7_75t_L 21.5 HB4xp67_ASAP7_75t_L 28.5}

  # Endpoints first, since the path objects do not survive a netlist change
  set ends [find_timing_paths -path_delay min -corner fast -slack_max $target_ps \
    -group_path_count 100000 -endpoint_path_count 1]
  set found {}
  foreach path_end $ends {
    lappend found [get_property $path_end endpoint] [get_property $path_end slack]
  }
  set short {}
  set listed {}
  foreach {pin slack} $found {
    lappend short [list $pin $slack [get_property $pin slack_max] $target_ps]
    dict set listed [get_full_name $pin] 1
  }

  # Other loads of a buffered net
  # A hold buffer at one load reroutes the whole net, and in trial E19 the new wire took 2.8 ps from
  # another load that had 7.6 ps. Such loads under the target plus an allowance get a buffer too.
  set sibling_ps [expr {$target_ps + $::env(CLOSE_HOLD_SIBLING_PS)}]
  foreach {pin slack} $found {
    if {[get_property $pin is_port]} continue
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $listed $name]} continue
      set load_slack [get_property $load slack_min]
      if {$load_slack eq "" || $load_slack >= $sibling_ps} continue
      lappend short [list $load $load_slack [get_property $load slack_max] $sibling_ps]
      dict set listed $name 1
    }
  }

  set added 0
  set left {}
  foreach item $short {
    lassign $item pin slack setup goal_ps
    if {[get_property $pin is_port]} {
      lappend left "[get_full_name $pin] (output port)"
      continue
    }
    set need [expr {$goal_ps - $slack}]
    set cell ""
    foreach {name delay} $cells {
      if {$delay >= $need} {
        set cell $name
        set cost [expr {3.0 * $delay}]
        break
      }
    }
    if {$cell eq "" || $setup - $cost < $setup_margin_ps} {
      lappend left [format "%s (hold %.1f ps, setup %.1f ps)" [get_full_name $pin] $slack $setup]
      continue
    }
    unset_dont_use $cell
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr added
    incr ::close_hold_count
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name close_hold_$::close_hold_count -net_name close_hold_net_$::close_hold_count
  }
  set_dont_use $::env(DONT_USE_CELLS)
  puts "closing ECO hold: [llength $ends] endpoints under $target_ps ps at fast, [expr {[llength $short] - [llength $ends]}] other loads of their nets under $sibling_ps ps, $added hold buffers, [llength $left] left"
  foreach item $left { puts "  left: $item" }
  return $added
}
