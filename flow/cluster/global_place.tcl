source $::env(FLOW_DIR)/cluster/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {die_height engine_width column_pitch spine_bottom spine_top} {
  set $name [[odb::dbDoubleProperty_find $block $name] getValue]
}

# Pins are placed after the grid, so that they keep clear of its straps.

# A grade that drops into the chip's floorplan takes every signal pin from the
# released table; otherwise pins are placed by their edge rules below.
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
  set table [open $::env(PIN_TABLE)]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer left bottom right top status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: no port $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    # the database's name for a DEF pin that is FIXED
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr placed
  }
  close $table
  if {$placed != [llength [concat [all_inputs] [all_outputs]]]} {
    error "pins: the table places $placed of [llength [concat [all_inputs] [all_outputs]]] ports"
  }
  puts "pins: $placed from $::env(PIN_TABLE)"
} else {
  # ingress west and egress east, within the spine
  set margin $::env(PIN_EDGE_MARGIN)
  set pin_low [expr {$spine_bottom + $margin}]
  set pin_high [expr {$spine_top - $margin}]
  set ingress_ports [lsort -dictionary [lmap port [get_ports in_*] {get_full_name $port}]]
  set egress_ports [lsort -dictionary [lmap port [get_ports out_*] {get_full_name $port}]]
  set_io_pin_constraint -pin_names $ingress_ports -region left:$pin_low-$pin_high
  set_io_pin_constraint -pin_names $egress_ports -region right:$pin_low-$pin_high
  puts [format "pins: %d ingress west, %d egress east, y %.3f to %.3f" \
    [llength $ingress_ports] [llength $egress_ports] $pin_low $pin_high]

  # the rest north over the central channel, clocks and resets in its middle
  set centre_pins $::env(NORTH_CENTRE_PINS)
  set centre_column [expr {$::env(ENGINE_COLUMNS) / 2}]
  set north_low [expr {($centre_column - 1) * $column_pitch + $engine_width + $margin}]
  set north_high [expr {$centre_column * $column_pitch - $margin}]
  set north_ports {}
  foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    if {![string match in_* $port] && ![string match out_* $port] && $port ni $centre_pins} {
      lappend north_ports $port
    }
  }
  set north_layer [lindex $::env(NORTH_PIN_LAYERS) 0]
  set pin_step [expr {3.0 * [[[ord::get_db_tech] findLayer $north_layer] getPitch] / $dbu}]
  set pin_x [expr {($north_low + $north_high) / 2.0 - ([llength $centre_pins] - 1) / 2.0 * $pin_step}]
  foreach name $centre_pins {
    place_pin -pin_name $name -layer $north_layer -location [list $pin_x $die_height] -force_to_die_boundary
    set pin_x [expr {$pin_x + $pin_step}]
  }
  set_io_pin_constraint -pin_names $north_ports -region top:$north_low-$north_high
  puts [format "pins: %d north, x %.3f to %.3f" [expr {[llength $north_ports] + [llength $centre_pins]}] \
    $north_low $north_high]

  place_pins -hor_layers $::env(EDGE_PIN_LAYERS) -ver_layers $::env(NORTH_PIN_LAYERS)
}

# first timing-driven placement, which the scan chains and spare groups follow
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

estimate_parasitics -placement
report_wns
report_tns

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
