source $::env(FLOW_DIR)/common/corners.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set_propagated_clock [all_clocks]

# fill every gap in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(OUTPUT_NETLIST)

# routing
check_wiring
drt::check_drc -output_file $reports/final_drc.rpt

# timing on extracted wires, each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT_DEF)].spef
write_spef $spef
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
file delete $reports/final_timing.rpt
report_corner_slack $reports/final_timing.rpt "routed, extracted (ps)"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.rpt
report_clock_skew > $reports/final_skew.rpt
report_clock_skew -hold >> $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area > $reports/final_area.rpt

# Power and static drop at the typical corner, an estimate with a flat input
# activity until the workload gives the real one. The drop goes to the log.
set_power_activity -input -activity $::env(POWER_INPUT_ACTIVITY)
report_power -corner typical > $reports/final_power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner typical -fed_at_ports
}

# threshold mix over the logic cells
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt_share [expr {double([dict get $flavours SL]) / $cells}]
set file [open $reports/final_cells.rpt w]
dict for {flavour count} $flavours {
  puts $file [format "%-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $file
if {$slvt_share > $::env(SLVT_LIMIT)} {
  error "SLVT share [format %.1f%% [expr {100 * $slvt_share}]] is over its limit"
}
