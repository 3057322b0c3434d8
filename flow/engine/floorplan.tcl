source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# cell area as it will stand after the scan swap
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set scan_area [expr {$scan_area + $area}]
}

# core from the routed-area rule
set growth $::env(ROUTED_CELL_GROWTH)
set utilization $::env(ROUTED_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set core_area [expr {($scan_area * $growth + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_width * $aspect}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
puts "outline: cells [format %.1f $cell_area] um2, after scan [format %.1f $scan_area] um2, macros [format %.1f $macro_area] um2"
puts "outline: ([format %.1f $scan_area] x $growth + [format %.1f $macro_area]) / $utilization = [format %.1f $core_area] um2"
puts "outline: core [format %.3f $core_width] x [format %.3f $core_height] um at $aspect:1, [format %.1f [expr {$core_width * $core_height}]] um2 on the placement grid"

# A grade that drops into the chip's floorplan keeps the released core, whatever its netlist.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
  set share [expr {100.0 * ($scan_area + $macro_area) / ($core_width * $core_height)}]
  puts "outline: fixed core $core_width x $core_height um, [format %.1f $share]% of it taken by the cells after scan and the macros"
}

set margin $::env(DIE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macro columns
# Each column is stacked down from the north edge: two action-store banks, then the
# header-vector bank, leaving the south band to the gearboxes. Pins face the centre,
# so the west column is mirrored.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set action_banks [macros_of $::env(ACTION_MACRO)]
set header_banks [macros_of fakeregfile_128x64]
set expected $::env(ACTION_MACROS)
if {[llength $action_banks] != $expected || [llength $header_banks] != 2} {
  error "expected $expected action-store and 2 header-vector macros, found [llength $action_banks] and [llength $header_banks]"
}

# Banks 0 and 1 take the west column and banks 2 and 3 the east. Where a bank
# is two macros, its lower half sits below its upper half.
set half [expr {$expected / 2}]
set columns [list \
  west [list [lindex $header_banks 0] {*}[lrange $action_banks 0 [expr {$half - 1}]]] \
  east [list [lindex $header_banks 1] {*}[lrange $action_banks $half end]]]

# The router reaches a macro pin only on a track of its layer, so each macro goes
# down row by row until its first pin lies on one.
proc on_pin_tracks {master y} {
  global row_height dbu
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$box getTechLayer]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [[[ord::get_db_block] findTrackGrid $layer] getGridPatternY 0] origin count step
  for {set row 0} {$row < 64} {incr row} {
    set bottom [expr {round(($y - $row * $row_height) * $dbu)}]
    if {($bottom + $pin_y - $origin) % $step == 0} {
      return [expr {double($bottom) / $dbu}]
    }
  }
  error "no row puts the pins of [$master getName] on the [$layer getName] tracks"
}

set gap $::env(MACRO_STACK_GAP)
dict for {side stack} $columns {
  set top $core_top
  foreach name [lreverse $stack] {
    set master [[$block findInst $name] getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set y [expr {$core_bottom + floor(($top - $height - $core_bottom) / $row_height + 1e-6) * $row_height}]
    set y [on_pin_tracks $master $y]
    if {$side eq "west"} {
      set x $core_left
      set orientation MY
    } else {
      set x [expr {$core_right - $width}]
      set orientation R0
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "macro $name: $side column at ([format %.3f $x], [format %.3f $y]) $orientation"
    set top [expr {$y - $gap}]
  }
}
foreach name [concat $action_banks $header_banks] {
  [$block findInst $name] setPlacementStatus FIRM
}

# rows, taps and end caps
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# pins on the south edge
# Load pins take the west half and unload pins the east half, with program,
# configuration, status, reset and scan control nearer the middle and clk at the
# middle itself. Pins alternate between the two pin layers along each half, and
# each chain's scan_in and scan_out sit at its eighth of the edge.
proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
set load_side [concat [ports_matching load_*] [ports_matching program_*]]
set unload_side [concat [ports_matching config_*] [ports_matching status_*] \
  [ports_matching {rst_n scan_en scan_mode}] [ports_matching unload_*]]

proc with_scan_pins {names first last} {
  set count [expr {$last - $first + 1}]
  for {set chain $last} {$chain >= $first} {incr chain -1} {
    set index [expr {int(round(($chain - $first + 0.5) / $count * [llength $names]))}]
    set names [linsert $names $index scan_in\[$chain\] scan_out\[$chain\]]
  }
  return $names
}
set chains [llength [get_ports scan_in*]]
set west_pins [with_scan_pins $load_side 0 [expr {$chains / 2 - 1}]]
set east_pins [with_scan_pins $unload_side [expr {$chains / 2}] [expr {$chains - 1}]]

set pin_edge_margin $::env(PIN_EDGE_MARGIN)
set clock_gap $::env(PIN_CLOCK_GAP)
set middle [expr {$die_width / 2}]
set pin_depth $::env(PIN_DEPTH)
proc track_x {layer x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set origin [expr {double([lindex [$grid getGridPatternX 0] 0]) / $dbu}]
  set step [expr {double([lindex [$grid getGridPatternX 0] 2]) / $dbu}]
  return [expr {$origin + round(($x - $origin) / $step) * $step}]
}
proc spread_pins {names from to} {
  global pin_layers pin_depth dbu
  set count [llength $names]
  set pitch [expr {($to - $from) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers [expr {$index % 2}]]
    set x [track_x $layer [expr {$from + $index * $pitch}]]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_depth / 2}]] \
      -pin_size [list [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / $dbu}] $pin_depth]
    incr index
  }
  puts "pins: [llength $names] from [format %.2f $from] to [format %.2f $to] um, pitch [format %.3f $pitch] um"
}
spread_pins $west_pins $pin_edge_margin [expr {$middle - $clock_gap}]
spread_pins $east_pins [expr {$middle + $clock_gap}] [expr {$die_width - $pin_edge_margin}]
spread_pins clk $middle $middle

set unplaced [llength [get_ports *]]
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr unplaced -1
  }
}
if {$unplaced != 0} {
  error "$unplaced ports have no pin"
}

write_db $::env(OUTPUT_DB)
