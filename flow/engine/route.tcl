source $::env(FLOW_DIR)/common/corners.tcl

set reports $::env(REPORT_DIR)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
file delete $reports/global_route.rpt
report_corner_slack $reports/global_route.rpt "global route (ps)"

# repair on the routes, then route the changed nets again
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# delay cells serve hold alone, and stay out of every other repair
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_dont_use [get_lib_cells $hold_cells]
# A delay cell that drives a long net can pass the slew limit, so design
# rules are repaired again, and hold once more for what that took.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement
global_route -end_incremental -verbose -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_corner_slack $reports/global_route.rpt "global route, repaired (ps)"
report_clock_skew >> $reports/global_route.rpt
report_design_area >> $reports/global_route.rpt

# Decap goes in before the detailed route, where the router sees it, because
# cells added after routing can break spacing to the wires.
if {$::env(DECAP_CAPACITANCE) > 0} {
  analyze_power_grid -net VDD
  insert_decap -target_cap $::env(DECAP_CAPACITANCE) -cells $::env(DECAP_CELLS)
  global_connect
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_db $::env(OUTPUT_DB)
