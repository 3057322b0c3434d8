source $::env(FLOW_DIR)/cluster/corners.tcl

set reports $::env(REPORT_DIR)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route, which stops on overflow before any detailed routing
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_wns > $reports/global_route.rpt
report_tns >> $reports/global_route.rpt
report_worst_slack -min >> $reports/global_route.rpt

# repair on the routes, then route the changed nets again
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# delay cells serve hold alone, and stay out of every other repair
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::env(ROUTE_HOLD_OPTIONS)
set_dont_use [get_lib_cells $hold_cells]
# A delay cell that drives a long net can pass the slew limit, so design
# rules are repaired again, and hold once more for what that took.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$::env(ROUTE_HOLD_OPTIONS)
set_dont_use [get_lib_cells $hold_cells]

# The hops from the top's registers into the engine pins may be kept off a
# faster flavour. A faster launch there would bring the earliest arrival at the
# engines below the minimum input delay that their views assume.
if {$::env(ENGINE_HOP_FLAVOUR) ne ""} {
  set flavour $::env(ENGINE_HOP_FLAVOUR)
  set swapped 0
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ENGINE_MASTER)} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $seen [$driver getInst]]} {
      continue
    }
    set cell [$driver getInst]
    dict set seen $cell 1
    set master [$cell getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    if {[regexp {^(.*_ASAP7_75t_)SL$} [$master getName] -> stem]} {
      $cell swapMaster [[ord::get_db] findMaster $stem$flavour]
      incr swapped
    }
    foreach input [$cell getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        lappend pending [$input getNet]
      }
    }
  }
  puts "route: $swapped cells on the hops into the engines taken from SLVT to the $flavour flavour"
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_wns > $reports/global_route_repaired.rpt
report_tns >> $reports/global_route_repaired.rpt
report_worst_slack -min >> $reports/global_route_repaired.rpt
report_design_area >> $reports/global_route_repaired.rpt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

write_db $::env(OUTPUT_DB)
