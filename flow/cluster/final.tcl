source $::env(FLOW_DIR)/cluster/corners.tcl
source $::env(FLOW_DIR)/cluster/clock_report.tcl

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
drt::check_drc -output_file $reports/final_drc.rpt

# timing on extracted wires, each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT_DEF)].spef
write_spef $spef
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
set file [open $reports/final_timing.rpt w]
foreach corner $timing_corners {
  puts $file [format "%-8s setup wns %7.1f ps tns %9.1f ps, hold wns %7.1f ps tns %9.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area > $reports/final_area.rpt

# the top's own cells by threshold flavour, fill and taps aside
set dbu [$block getDbUnitsPerMicron]
set flavours [dict create R 0 L 0 SL 0]
set cells 0
set cell_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set placed_area [expr {$placed_area + $area}]
    continue
  }
  if {[lsearch -exact $physical [$master getName]] >= 0} {
    if {[string match TAPCELL* [$master getName]]} {
      set placed_area [expr {$placed_area + $area}]
    }
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set file [open $reports/final_area.rpt a]
puts $file [format "top cells %d, %.1f um2" $cells $cell_area]
puts $file [format "threshold mix RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
  {*}[lmap flavour {R L SL} {expr {100.0 * [dict get $flavours $flavour] / $cells}}]]
puts $file [format "utilization %.1f%% (cells, taps and engines over the core)" \
  [expr {100.0 * ($cell_area + $placed_area) / $core_area}]]
close $file

# Static drop, an estimate ahead of the workload: the top's cells at a flat
# activity, each engine at the figure that its own level plans, fed from the
# bumps that the grid stage laid out, each as a source of its pad's size.
set drop_corner $::env(DROP_CORNER)
set supply [dict create VDD $::env(DROP_SUPPLY) VSS 0.0]
set_power_activity -input -activity $::env(DROP_ACTIVITY)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -corner $drop_corner -inst [$inst getName] -power [expr {$::env(ENGINE_POWER_MW) / 1000.0}]
  }
}
report_power -corner $drop_corner > $reports/final_power.rpt
set_pdnsim_net_voltage -net VDD -voltage [dict get $supply VDD] -corner $drop_corner
dict for {net volts} $supply {
  set sources [open $reports/bumps_$net.vsrc w]
  set table [open $::env(BUMP_TABLE)]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name x y pad
    if {$name eq $net} {
      puts $sources "$x, $y, $pad, $volts"
    }
  }
  close $table
  close $sources
  analyze_power_grid -net $net -corner $drop_corner -vsrc $reports/bumps_$net.vsrc \
    -voltage_file $reports/final_drop_$net.csv
}
set file [open $reports/final_drop.rpt w]
dict for {net volts} $supply {
  set worst 0.0
  set channel [open $reports/final_drop_$net.csv]
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {[string is double -strict [string trim $voltage]]} {
      set worst [expr {max($worst, abs([string trim $voltage] - $volts))}]
    }
  }
  close $channel
  puts $file [format "%s worst drop %.2f mV, %.2f%% of %.2f V (%s, engines at %s mW, activity %s)" $net \
    [expr {1000.0 * $worst}] [expr {100.0 * $worst / [dict get $supply VDD]}] [dict get $supply VDD] \
    $drop_corner $::env(ENGINE_POWER_MW) $::env(DROP_ACTIVITY)]
}
close $file

# the tree by its groups, as the clock tree stage built them
set bus_nets [tree_nets [[$block findBTerm hclk] getNet]]
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clkbuf_tap_(\d+)$} $name -> column]} {
    lappend groups [list registers_$column clk registers {} [[$inst getFirstOutput] getNet]]
  } elseif {[regexp {^clkbuf_engine_(\d+)$} $name -> column]} {
    lappend groups [list engines_$column clk engine {} [[$inst getFirstOutput] getNet]]
  } elseif {$name eq "clkbuf_bus_tap"} {
    lappend groups [list bus_registers hclk registers {} [[$inst getFirstOutput] getNet]]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set clock [expr {[[$inst findITerm CLK] getNet] in $bus_nets ? "hclk" : "clk"}]
    lappend groups [list gate_$name $clock registers {} [[$inst findITerm GCLK] getNet]]
  }
}
set views [dict create late $engine_views/${engine_master}_SS.lib early $engine_views/${engine_master}_FF.lib]
clock_report $groups $views $reports/final_clock_tree.rpt
