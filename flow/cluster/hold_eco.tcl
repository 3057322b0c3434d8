source $::env(FLOW_DIR)/cluster/corners.tcl

set reports $::env(REPORT_DIR)
proc report_corner_slack {path title} {
  set file [open $path a]
  puts $file $title
  foreach corner $::timing_corners {
    puts $file [format "  %-8s setup wns %7.1f ps tns %9.1f ps, hold wns %7.1f ps tns %9.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $file
}
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the routed wires, extracted
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT_DEF)].spef
write_spef $spef
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
file delete $reports/hold_eco.rpt
report_corner_slack $reports/hold_eco.rpt "routed, extracted (ps)"

# Each register-to-register end under the margin gets one delay cell in front
# of it, and only those nets are routed again, until none is left. Paths from
# the inputs are left out: the flow's constraints already hold the scan inputs
# 30 ps and out_ready 15 ps over sign-off's hold, and met that on the global
# routes.
set margin $::env(ROUTED_HOLD_MARGIN)
set delay_cell [lindex [get_lib_cells $::env(ROUTED_HOLD_CELL)] 0]
set repaired 0
for {set round 1} {$round <= $::env(ROUTED_HOLD_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -from [all_registers -clock_pins] \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }
  global_route -start_incremental
  foreach path $paths {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name hold_eco_$repaired -net_name hold_eco_$repaired
    puts [format "hold eco: %s at %.1f ps" [get_full_name $pin] $slack]
    incr repaired
  }
  puts "hold eco: $repaired delay cells under a margin of $margin ps"
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/hold_eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
}
report_corner_slack $reports/hold_eco.rpt "hold repaired, routed again, extracted (ps)"

write_db $::env(OUTPUT_DB)
