# Checks on the globally placed design
source flow/load.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set failed 0
set block [ord::get_db_block]

# Constraints, each mode
# A name that matches nothing shows as an STA warning in this log, which make greps for.
foreach sdc {constraints/func.sdc constraints/shift.sdc} {
  read_sdc $sdc
  read_sdc $::env(SCAN_SDC)
  if {$sdc eq "constraints/func.sdc"} {
    set log [file join [file dirname $::env(STAGE_IN)] check_setup.rpt]
    check_setup -verbose > $log
    if {[file size $log] > 0} {
      puts "FAIL: check_setup in functional mode"
      puts [exec cat $log]
      incr failed
    }
  }
}

# Macros
# An ICG held open by scan_en stops the clock in OpenSTA's shift mode, so only the functional mode
# is held to check_setup here.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL: [$inst getName] not fixed"
    incr failed
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: [$inst getName] outside the core"
    incr failed
  }
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      puts "FAIL: [$inst getName] overlaps [$other getName]"
      incr failed
    }
  }
}

# Supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
      incr failed
    }
  }
}
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

puts "$failed checks failed"
if {$failed} { exit 1 }
