set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
source $::env(FLOW_DIR)/common/platform.tcl

set_thread_count $::env(THREADS)

# slow corner, every flavour, macros last
read_liberty -dont_use $dont_use_cells [corner_libraries $::env(SYNTH_CORNER)]
read_liberty {*}$macro_libraries
if {[info exists ::env(SYNTH_EXTRA_LIBERTY)] && $::env(SYNTH_EXTRA_LIBERTY) ne ""} {
  read_liberty {*}$::env(SYNTH_EXTRA_LIBERTY)
}
read_lef $tech_lef

# registers pair by name with the rtl, and hold their true value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# hardened partitions stay instances
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}
read_rtl -top $top {*}$::env(RTL_FILES)
link_design
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(FLOW_SDC)

# the instantiated clock gates stay, even where always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -stages $out/stages
report_results
report_checks -path_count 5 -group_path_count 5 > $out/timing.rpt
report_design_area > $out/area.rpt
report_cell_usage -flat > $out/cell_usage.rpt
write_netlist -flat $out/netlist.v

# cell count by flavour
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 RVT 0 LVT 0 SLVT 0]
set netlist [open $out/netlist.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\S+\s+\($} $line -> master]} {
    continue
  }
  if {$master in $macro_masters} {
    dict incr counts macros
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    continue
  }
  dict incr counts total
  dict incr counts [dict get {R RVT L LVT SL SLVT} $flavour]
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts flops
  }
  if {[regexp {^ICG} $master]} {
    dict incr counts clock_gates
  }
}
close $netlist
set report [open $out/cell_count.txt w]
dict for {key value} $counts {
  puts $report [format "%-12s %7d" $key $value]
}
foreach vt $vt_flavours {
  puts $report [format "%-12s %6.1f%%" ${vt}_share [expr {100.0 * [dict get $counts $vt] / max(1, [dict get $counts total])}]]
}
close $report
