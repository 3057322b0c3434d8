source $::env(FLOW_DIR)/common/platform.tcl

set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set report_file $::env(FLAT_REPORT)

# one corner a session
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
foreach lib $macro_libraries {
  read_liberty $lib
}

# the engine netlist once, linked under every engine instance
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design sequencer_cluster
set engines [get_cells u_engine_*]

# parasitics by path, when the layout has them
set parasitics "none, wires count zero"
if {$::env(CLUSTER_SPEF) ne "" && $::env(ENGINE_SPEF) ne ""} {
  read_spef $::env(CLUSTER_SPEF)
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $::env(ENGINE_SPEF)
  }
  set parasitics "$::env(CLUSTER_SPEF), and $::env(ENGINE_SPEF) under each engine"
}

# the top's mission constraints; the tree flag decides how port budgets count
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_DIR)/common/derate.tcl
foreach extra $::env(FLAT_EXTRA_SDC) {
  source $extra
}

# boundary pins, the clock aside
set into {}
set out_of {}
foreach engine $engines {
  foreach pin [get_pins -of_objects $engine] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend into $pin
    } else {
      lappend out_of $pin
    }
  }
}

proc worst {kind through} {
  set paths [find_timing_paths -path_delay $kind -through $through -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list {} {} {}]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set file [open $report_file w]
puts $file "corner $corner, [llength $engines] engines, clocks $::env(FLAT_CLOCKS), parasitics: $parasitics"
set failures 0
foreach {label through} [list "top to engine" $into "engine to top" $out_of] {
  foreach {check kind} {setup max hold min} {
    lassign [worst $kind $through] slack start end
    if {$slack eq ""} {
      puts $file [format "%-14s %-5s no path" $label $check]
      incr failures
      continue
    }
    puts $file [format "%-14s %-5s %8.1f ps  %s -> %s" $label $check $slack $start $end]
    if {$slack < 0} {
      incr failures
    }
  }
}
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
foreach {check kind} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
  puts $file [format "%-14s %-5s %8.1f ps, tns %.1f ps  %s -> %s" overall $check [get_property $path slack] \
    [total_negative_slack -$kind] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
if {$setup_wns < 0 || $hold_wns < 0} {
  incr failures
}
puts $file [expr {$failures ? "FAIL" : "PASS"}]
close $file

# worst boundary paths in full
report_checks -path_delay max -through $into -format full_clock_expanded -digits 1 > $report_file.into_setup
report_checks -path_delay min -through $into -format full_clock_expanded -digits 1 > $report_file.into_hold
report_checks -path_delay max -through $out_of -format full_clock_expanded -digits 1 > $report_file.out_setup
report_checks -path_delay min -through $out_of -format full_clock_expanded -digits 1 > $report_file.out_hold
