# Hold margin of the scan input links between clock leaves
# A scan input link runs from one flop's output to the next flop's SI pin, and its setup has
# almost the whole period in both modes, so a delay on it costs nothing. Links whose two flops
# hang on different clock leaves depend on the estimated skew between the leaves, and one of them
# (u_inbuf_b.read_index[7] to u_inbuf_a.entry_i[0]) had the least hold slack of release 1.0 after
# the route. Each such SI pin under the margin at FF gets a hold buffer of its own on its branch of
# the link, sized to the shortfall. Links within one leaf keep the general margin of repair_timing.
proc scan_hold_insert {margin_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Hold buffers with their delay at FF and a light load, ps
  set cells {HB1xp67_ASAP7_75t_L 9.8 HB2xp67_ASAP7_75t_L 15.2 HB3xp67_ASAP7_75t_L 21.5 HB4xp67_ASAP7_75t_L 28.5}

  # SI pins under the margin, from a port or another leaf
  set ends [find_timing_paths -path_delay min -corner fast -slack_max $margin_ps \
    -group_path_count 1000000 -endpoint_path_count 1]
  set short {}
  foreach path_end $ends {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin lib_pin_name] ne "SI"} continue
    set start [get_property $path_end startpoint]
    if {![get_property $start is_port]} {
      set launch [[[sta::sta_to_db_pin $start] getInst] findITerm CLK]
      set capture [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
      if {$launch ne "NULL" && $capture ne "NULL" && [[$launch getNet] getName] eq [[$capture getNet] getName]} continue
    }
    lappend short [list $pin [get_property $path_end slack]]
  }

  # One buffer each, beside the SI pin
  foreach item $short {
    lassign $item pin slack
    set need [expr {$margin_ps - $slack}]
    set cell HB4xp67_ASAP7_75t_L
    foreach {name delay} $cells {
      if {$delay >= $need} {
        set cell $name
        break
      }
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set number [incr ::scan_hold_count]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_hold_$number -net_name scan_hold_net_$number
  }
  puts "scan hold: [llength $short] SI links between leaves under $margin_ps ps at fast, a hold buffer each"
}
set ::scan_hold_count 0
