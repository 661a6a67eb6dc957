# Load check of one revision's hand-off views
set directory $::env(VIEWS_DIR)
set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)

# One result line per view
# A view whose load stops on an error fails with the error's message id, and the session goes on.
proc check_view {view body} {
  if {[catch {uplevel 1 $body} outcome]} {
    set outcome [list "load error [lindex [split $outcome \n] 0]" 0]
  }
  lassign $outcome figure passed
  puts "$::env(REVISION) $view: $figure, [expr {$passed ? {PASS} : {FAIL}}]"
}

# Signal pin names of one view, for the comparison of the views' pin lists after the sessions
proc write_pins {source names} {
  set file [open $::env(PINS_DIR)/$::env(REVISION)_$source.pins w]
  puts $file [join [lsort -unique $names] \n]
  close $file
}

# Cell libraries, cell LEFs and the netlist, linked
proc link_netlist {} {
  set platform $::env(PLATFORM_DIR)
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT SLVT} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  read_verilog $::env(VIEWS_DIR)/$::env(DESIGN).v
  link_design $::env(DESIGN)
}

# Point inside a rectilinear outline, by the crossings to its right
proc inside {x y polygon} {
  set crossings 0
  foreach start $polygon end [concat [lrange $polygon 1 end] [lrange $polygon 0 0]] {
    lassign $start x1 y1
    lassign $end x2 y2
    if {$x1 == $x2 && $x1 > $x && min($y1, $y2) < $y && $y < max($y1, $y2)} { incr crossings }
  }
  return [expr {$crossings % 2}]
}

switch $::env(SESSION) {
  lef {
    # Die outline of the finished DEF, in microns
    set file [open $::env(DIE_DEF)]
    while {[gets $file line] >= 0} {
      regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
      if {[string match DIEAREA* $line]} break
    }
    close $file
    set outline [lmap {x y} [regexp -all -inline -- {-?\d+} $line] {
      list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]
    }]
    set xs [lmap corner $outline { lindex $corner 0 }]
    set ys [lmap corner $outline { lindex $corner 1 }]
    set die_width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set die_height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    check_view $design.lef {
      read_lef $directory/$design.lef
      set master [[ord::get_db] findMaster $design]
      if {$master eq "NULL"} { error "no macro $design" }
      set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
      set width [expr {double([$master getWidth]) / $units}]
      set height [expr {double([$master getHeight]) / $units}]

      # Pins, each with a shape
      set pins [llength [$master getMTerms]]
      set bare 0
      set signals {}
      foreach mterm [$master getMTerms] {
        set shapes 0
        foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
        if {!$shapes} { incr bare }
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend signals [$mterm getName] }
      }
      write_pins lef $signals

      # Every OBS layer must cover exactly the outline. The grid of all edges splits the die into
      # cells, and each cell's centre must be blocked exactly where it lies inside the outline.
      set layers {}
      foreach box [$master getObstructions] {
        dict lappend layers [[$box getTechLayer] getName] \
          [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]
      }
      set mismatched 0
      dict for {layer boxes} $layers {
        set grid_x [lsort -real -unique [concat $xs {*}[lmap box $boxes { lindex $box 0 }] {*}[lmap box $boxes { lindex $box 2 }]]]
        set grid_y [lsort -real -unique [concat $ys {*}[lmap box $boxes { lindex $box 1 }] {*}[lmap box $boxes { lindex $box 3 }]]]
        set matches 1
        foreach left [lrange $grid_x 0 end-1] right [lrange $grid_x 1 end] {
          foreach bottom [lrange $grid_y 0 end-1] top [lrange $grid_y 1 end] {
            set x [expr {($left + $right) / 2}]
            set y [expr {($bottom + $top) / 2}]
            set blocked 0
            foreach box $boxes {
              lassign $box box_left box_bottom box_right box_top
              if {$box_left < $x && $x < $box_right && $box_bottom < $y && $y < $box_top} { set blocked 1 }
            }
            if {$blocked != [inside $x $y $outline]} { set matches 0 }
          }
        }
        if {!$matches} { incr mismatched }
      }

      set figure "macro $design $width x $height um, $pins pins, $bare without shapes,\
        OBS on [dict size $layers] layers, $mismatched not the [llength $outline]-corner outline"
      list $figure [expr {$pins > 0 && !$bare && [dict size $layers] > 0 && !$mismatched
        && [llength $outline] == 6 && $width == $die_width && $height == $die_height}]
    }
  }

  slow -
  fast {
    set model $design\_$::env(SESSION).lib
    check_view $model {
      read_liberty $directory/$model
      set cell [get_lib_cells -quiet */$design]
      if {$cell eq ""} { error "no cell $design" }
      set pins [llength [get_lib_pins -quiet -of_objects $cell]]
      set arcs [llength [concat {*}[get_timing_edges -of_objects $cell]]]

      # A bus is listed beside its bits, and the supply pins are left out of the comparison
      set names [lmap pin [get_lib_pins -quiet -of_objects $cell] { get_full_name $pin }]
      set signals {}
      foreach name $names {
        if {$name ni {VDD VSS} && [lsearch -glob $names "$name\\\[*"] < 0} { lappend signals $name }
      }
      write_pins $::env(SESSION) $signals
      list "cell $design, $pins pins, $arcs timing arcs" [expr {$pins > 0 && $arcs > 0}]
    }
  }

  netlist {
    check_view $design.v {
      link_netlist
      set instances [llength [[ord::get_db_block] getInsts]]
      write_pins netlist [lmap port [get_ports *] { get_full_name $port }]
      list "$instances instances, [llength [get_ports *]] ports" [expr {$instances > 0}]
    }

    # Parasitics
    # Every driver that has a load must be annotated. Drivers without a load (the tree's dummy loads,
    # unused macro read bits) have no wire to extract.
    check_view $design.spef {
      read_spef $directory/$design.spef
      tee -quiet -variable annotation { report_parasitic_annotation -report_unannotated }
      set block [ord::get_db_block]
      set counts {unannotated {} partially {}}
      set section ""
      set loaded 0
      foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
          set section [expr {$partially eq "" ? "unannotated" : "partially"}]
          dict set counts $section $count
        } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
          if {[regexp {^(.+)/([^/]+)$} $name -> instance pin]} {
            set net [[[$block findInst $instance] findITerm $pin] getNet]
          } else {
            set net [[$block findBTerm $name] getNet]
          }
          if {$section eq "unannotated" && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr loaded }
        } elseif {$line ne ""} {
          error "unparsed line '$line'"
        }
      }
      dict for {section count} $counts { if {$count eq ""} { error "no count of $section drivers" } }
      set drivers [expr {[llength [get_pins -hierarchical -quiet -filter direction==output]]
        + [llength [get_ports -quiet -filter direction==input]]}]
      set annotated [expr {$drivers - [dict get $counts unannotated]}]
      list "$annotated of $drivers drivers annotated, [dict get $counts partially] partially,\
        $loaded with loads unannotated" [expr {$annotated > 0 && $loaded == 0 && [dict get $counts partially] == 0}]
    }
  }

  func -
  shift {
    link_netlist
    check_view $design\_$::env(SESSION).sdc {
      tee -variable messages [list read_sdc $directory/$design\_$::env(SESSION).sdc]
      set clocks [llength [all_clocks]]
      set warnings [regexp -all -line {^\[(WARNING|ERROR) } $messages]
      set unmatched [regexp -all -line {^\[(WARNING|ERROR) .*(not found|matches nothing)} $messages]
      list "clock count $clocks, $warnings warnings, $unmatched unmatched" [expr {$clocks > 0 && !$unmatched}]
    }
  }
}
