source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# every endpoint constrained and clocked
set constrained [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]
if {!$constrained} {
  lappend faults "constraint check: unconstrained or unclocked endpoints, or loops"
}

# macros legal: fixed, inside the core, on rows and the grid, apart from each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend faults "$name is off the rows"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

# supply pins all on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net grid: $message"
  }
}

set file [open $::env(REPORT_DIR)/checks.rpt w]
puts $file "macros [llength $macros], constraint check [expr {$constrained ? {clean} : {failed}}]"
foreach fault $faults {
  puts $file "fault: $fault"
}
close $file
if {[llength $faults] > 0} {
  error "[llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
