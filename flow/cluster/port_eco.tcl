# This stage reads the functional mode's constraints, which sign-off reads, in
# place of the flow's.
set ::env(FLOW_SDC) $::env(PORT_ECO_SDC)
source $::env(FLOW_DIR)/cluster/corners.tcl

set reports $::env(REPORT_DIR)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc read_routed_parasitics {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(OUTPUT_DEF)].spef
  write_spef $spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
}

proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    set setup [lindex [find_timing_paths -path_delay max -corner slow -through $port -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_delay min -corner fast -through $port -group_path_count 1] 0]
    lappend slacks [get_full_name $port] [get_property $setup slack] [get_property $hold slack]
  }
  return $slacks
}

# the routed wires, extracted
read_routed_parasitics
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set path [lindex [find_timing_paths -path_delay max -corner slow -through $port -group_path_count 1] 0]
  if {$path ne "" && [get_property $path slack] < $::env(PORT_ECO_SETUP_TARGET)} {
    lappend ports $port
  }
}
set before [port_slacks $ports]

# Hold repair pads the port paths against the flow's constraints, which hold
# the scan inputs 30 ps and out_ready 15 ps over sign-off's hold, and on
# estimated wires. Where such a path then misses setup at the slow corner, its
# hold buffers are taken out one at a time, from the port inwards, for as long
# as the hold slack at the fast corner on the extracted wires keeps the margin
# and until the setup slack reaches the target.
set margin $::env(PORT_ECO_HOLD_MARGIN)
set target $::env(PORT_ECO_SETUP_TARGET)
set removed {}
foreach port $ports {
  set setup_path [lindex [find_timing_paths -path_delay max -corner slow -through $port -group_path_count 1] 0]
  set hold_path [lindex [find_timing_paths -path_delay min -corner fast -through $port -group_path_count 1] 0]
  set setup_needed [expr {$target - [get_property $setup_path slack]}]
  set hold_left [expr {[get_property $hold_path slack] - $margin}]

  # delay of each buffer on the fast path
  set fast_delay [dict create]
  set previous {}
  foreach point [get_property $hold_path points] {
    set pin [get_property $point pin]
    if {$previous ne "" && [get_full_name [$pin instance]] eq [get_full_name [$previous instance]]} {
      dict set fast_delay [get_full_name [$pin instance]] [expr {[get_property $point arrival] - $previous_arrival}]
    }
    set previous $pin
    set previous_arrival [get_property $point arrival]
  }

  set previous {}
  foreach point [get_property $setup_path points] {
    set pin [get_property $point pin]
    set cell [$pin instance]
    if {$previous ne "" && $cell ne "NULL" && [get_full_name $cell] eq [get_full_name [$previous instance]]} {
      set name [get_full_name $cell]
      set slow_delay [expr {[get_property $point arrival] - $previous_arrival}]
      if {$setup_needed > 0 && [string match hold* $name] && [dict exists $fast_delay $name]
          && [lsearch -exact $removed $name] < 0} {
        set cost [dict get $fast_delay $name]
        if {$cost <= $hold_left} {
          lappend removed $name
          set hold_left [expr {$hold_left - $cost}]
          set setup_needed [expr {$setup_needed - $slow_delay}]
          puts [format "port eco: %s on %s, %.1f ps at slow, %.1f ps at fast" $name [get_full_name $port] $slow_delay $cost]
        }
      }
    }
    set previous $pin
    set previous_arrival [get_property $point arrival]
  }
}

# Input paths under the hold floor at the fast corner get one delay cell in
# front of their register, where the setup slack at the slow corner allows it.
# The route stage's hold repair met them on global routes, against the flow's
# constraints.
set delay_cell [lindex [get_lib_cells $::env(PORT_ECO_HOLD_CELL)] 0]
set floor $::env(PORT_ECO_HOLD_FLOOR)
set padded {}
foreach path [find_timing_paths -path_delay min -corner fast -from [all_inputs -no_clocks] \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port]} {
    continue
  }
  set setup_path [lindex [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1] 0]
  if {$setup_path ne "" && [get_property $setup_path slack] < $::env(PORT_ECO_SETUP_TARGET) + $::env(PORT_ECO_HOLD_CELL_DELAY)} {
    puts [format "port eco: %s at %.1f ps of hold, setup too short to pad" [get_full_name $pin] [get_property $path slack]]
    continue
  }
  lappend padded [list $pin [get_property $path slack]]
}

# Engine inputs that the flat timing check finds earlier than the minimum input
# delay of the engine's views, which the top's timing against those views does
# not see, get a delay cell too.
set engine_padded {}
if {[info exists ::env(PORT_ECO_ENGINE_PINS)]} {
  foreach name $::env(PORT_ECO_ENGINE_PINS) {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "port eco: engine pin $name not found"
    }
    lappend engine_padded $pin
  }
}

# take them out, put the delay cells in and route the changed nets again
if {[llength $removed] > 0 || [llength $padded] > 0 || [llength $engine_padded] > 0} {
  global_route -start_incremental
  if {[llength $removed] > 0} {
    remove_buffers [get_cells $removed]
  }
  set count 0
  foreach item $padded {
    lassign $item pin slack
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name port_hold_$count -net_name port_hold_$count
    puts [format "port eco: delay cell before %s at %.1f ps of hold" [get_full_name $pin] $slack]
    incr count
  }
  foreach pin $engine_padded {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name port_hold_$count -net_name port_hold_$count
    puts "port eco: delay cell before engine pin [get_full_name $pin]"
    incr count
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/port_eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  read_routed_parasitics
}
set after [port_slacks $ports]

set file [open $reports/port_eco.rpt w]
puts $file [format "port paths under %.1f ps of setup at slow, hold at fast (ps), %d hold buffers taken out" $target [llength $removed]]
puts $file [format "input paths under %.1f ps of hold at fast: %d delay cells put in" $floor [llength $padded]]
foreach item $padded {
  lassign $item pin slack
  set path [lindex [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1] 0]
  puts $file [format "  %-44s hold %7.1f -> %7.1f" [get_full_name $pin] $slack [get_property $path slack]]
}
puts $file [format "engine inputs named for the engines' minimum input delay: %d delay cells put in" [llength $engine_padded]]
foreach pin $engine_padded {
  set path [lindex [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1] 0]
  puts $file [format "  %-44s hold %7.1f after" [get_full_name $pin] [get_property $path slack]]
}
foreach {port setup hold} $before {port_after setup_after hold_after} $after {
  puts $file [format "  %-16s setup %7.1f -> %7.1f   hold %7.1f -> %7.1f" $port $setup $setup_after $hold $hold_after]
}
close $file

write_db $::env(OUTPUT_DB)
