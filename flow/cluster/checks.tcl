source $::env(FLOW_DIR)/cluster/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
foreach name {die_width die_height engine_width column_pitch spine_bottom spine_top} {
  set $name [[odb::dbDoubleProperty_find $block $name] getValue]
}
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# every endpoint constrained and clocked
set constrained [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]
if {!$constrained} {
  lappend faults "constraint check: unconstrained or unclocked endpoints, or loops"
}

# engines: fixed, on rows and the pin grid, apart, north row R0 and south row MX
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engines $inst
  }
}
if {[llength $engines] != 2 * $::env(ENGINE_COLUMNS)} {
  lappend faults "[llength $engines] engines placed"
}
foreach inst $engines {
  set name [$inst getName]
  set box [$inst getBBox]
  set north [expr {[microns [$box yMin]] >= $spine_top - 0.001}]
  set expected [expr {$north ? "R0" : "MX"}]
  if {[$inst getOrient] ne $expected} {
    lappend faults "$name is [$inst getOrient], its row wants $expected"
  }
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
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set offset [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternX 0] 0]
    if {([$pin_box xCenter] - $offset) % $pitch != 0} {
      lappend faults "$name/[$mterm getName] is off the $layer tracks"
      break
    }
  }
  foreach other $engines {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
set channel_width [expr {$column_pitch - $engine_width}]
if {$channel_width > $::env(CHANNEL_LIMIT) + 1e-6} {
  lappend faults [format "channels are %.3f um" $channel_width]
}

# keep-out by name: a placement blockage with nothing in it, and routing blockages
set keepout $::env(KEEPOUT_NAME)
set keepout_box {}
foreach blockage [$block getBlockages] {
  set property [odb::dbStringProperty_find $blockage name]
  if {$property ne "NULL" && [$property getValue] eq $keepout} {
    set keepout_box [[$blockage getBBox] getBox]
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set property [odb::dbStringProperty_find $obstruction name]
  if {$property ne "NULL" && [$property getValue] eq $keepout} {
    lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
if {$keepout_box eq ""} {
  lappend faults "no placement blockage named $keepout"
} else {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$keepout_box xMax] && [$box xMax] > [$keepout_box xMin] && [$box yMin] < [$keepout_box yMax] && [$box yMax] > [$keepout_box yMin]} {
      lappend faults "[$inst getName] lies in $keepout"
    }
  }
}
foreach layer $::env(KEEPOUT_LAYERS) {
  if {$layer ni $blocked_layers} {
    lappend faults "$keepout has no routing blockage on $layer"
  }
}

# pin sides: ingress west and egress east within the spine, the rest north over the central channel
set centre_column [expr {$::env(ENGINE_COLUMNS) / 2}]
set north_low [expr {($centre_column - 1) * $column_pitch + $engine_width}]
set north_high [expr {$centre_column * $column_pitch}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  if {[string match in_* $name]} {
    set placed [expr {[$box xMin] == [[$block getDieArea] xMin] && $y > $spine_bottom && $y < $spine_top}]
  } elseif {[string match out_* $name]} {
    set placed [expr {[$box xMax] == [[$block getDieArea] xMax] && $y > $spine_bottom && $y < $spine_top}]
  } else {
    set placed [expr {[$box yMax] == [[$block getDieArea] yMax] && $x > $north_low && $x < $north_high}]
  }
  if {!$placed} {
    lappend faults [format "pin %s at (%.2f, %.2f) is off its edge" $name $x $y]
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
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "$net grid: $message"
  }
}

set file [open $::env(REPORT_DIR)/checks.rpt w]
puts $file [format "engines %d, channels %.3f um, %s on %s, constraint check %s" [llength $engines] $channel_width \
  $keepout [join [lsort $blocked_layers] { }] [expr {$constrained ? {clean} : {failed}}]]
foreach fault $faults {
  puts $file "fault: $fault"
}
close $file
if {[llength $faults] > 0} {
  error "[llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
