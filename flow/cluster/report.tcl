source $::env(FLOW_DIR)/cluster/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
foreach name {die_width die_height spine_bottom spine_top} {
  set $name [[odb::dbDoubleProperty_find $block $name] getValue]
}

# paths
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(REPORT_DIR)/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/electrical.rpt

# cell area and utilization: cells, taps and engines over the core
set flavours [dict create R 0 L 0 SL 0]
set cell_area 0.0
set tap_area 0.0
set engine_area 0.0
set spare_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set engine_area [expr {$engine_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

# keep-out, found by name
set keepout_boxes {}
foreach blockage [$block getBlockages] {
  set property [odb::dbStringProperty_find $blockage name]
  if {$property ne "NULL" && [$property getValue] eq $::env(KEEPOUT_NAME)} {
    lappend keepout_boxes [[$blockage getBBox] getBox]
  }
}
set obstruction_layers {}
foreach obstruction [$block getObstructions] {
  set property [odb::dbStringProperty_find $obstruction name]
  if {$property ne "NULL" && [$property getValue] eq $::env(KEEPOUT_NAME)} {
    lappend obstruction_layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set intruders 0
foreach box $keepout_boxes {
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMin] < [$box xMax] && [$bbox xMax] > [$box xMin] && [$bbox yMin] < [$box yMax] && [$bbox yMax] > [$box yMin]} {
      incr intruders
    }
  }
}

# spare reach, from the middle of each group
set group_points [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+_\d+|spare_status)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    dict lappend group_points $group [list [microns [$box xCenter]] [microns [$box yCenter]]]
  }
}
set groups_at {}
dict for {group points} $group_points {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  lappend groups_at [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set farthest 0.0
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr flops
  set box [$inst getBBox]
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  set nearest 1e9
  foreach group $groups_at {
    set nearest [expr {min($nearest, hypot([lindex $group 0] - $x, [lindex $group 1] - $y))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}

# where placement put the middle 80% of each module's registers
set modules [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_[a-z_0-9]+)\.} $name -> module]} {
    set box [$inst getBBox]
    dict lappend modules $module [list [microns [$box xCenter]] [microns [$box yCenter]]]
  }
}

set summary [open $::env(REPORT_DIR)/summary.rpt w]
puts $summary [format "die                 %.3f x %.3f um" $die_width $die_height]
puts $summary [format "spine               y %.3f to %.3f um" $spine_bottom $spine_top]
puts $summary [format "setup wns           %.1f ps" [worst_slack -max]]
puts $summary [format "setup tns           %.1f ps" [total_negative_slack -max]]
puts $summary [format "hold wns            %.1f ps, ideal clocks" [worst_slack -min]]
puts $summary [format "top cells           %d" $cells]
puts $summary [format "top cell area       %.1f um2" $cell_area]
puts $summary [format "threshold mix       RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
  {*}[lmap flavour {R L SL} {expr {100.0 * [dict get $flavours $flavour] / $cells}}]]
puts $summary [format "spare cell area     %.1f um2 (%.2f%%)" $spare_area [expr {100.0 * $spare_area / $cell_area}]]
puts $summary [format "spare groups        %d, farthest of %d flops %.1f um" [llength $groups_at] $flops $farthest]
puts $summary [format "taps and end caps   %.1f um2" $tap_area]
puts $summary [format "engines             %.1f um2" $engine_area]
puts $summary [format "utilization         %.1f%% (cells, taps and engines over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $engine_area) / $core_area}]]
puts $summary [format "row utilization     %.1f%% (cells and taps over the rows)" \
  [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
foreach box $keepout_boxes {
  puts $summary [format "keep-out            %s (%.3f, %.3f) to (%.3f, %.3f), obstructions on %s, %d instances in it" \
    $::env(KEEPOUT_NAME) [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [join [lsort $obstruction_layers] { }] $intruders]
}
dict for {module points} $modules {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set count [llength $points]
  set low [expr {$count / 10}]
  set high [expr {$count - 1 - $count / 10}]
  puts $summary [format "module %-20s %5d registers, x %6.1f to %6.1f (median %6.1f), y %6.1f to %6.1f" \
    $module $count [lindex $xs $low] [lindex $xs $high] [lindex $xs [expr {$count / 2}]] [lindex $ys $low] [lindex $ys $high]]
}
close $summary
