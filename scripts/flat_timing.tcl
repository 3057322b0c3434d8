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

# every register-to-register path of both levels
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
foreach {check kind} {setup max hold min} {
  set paths [find_timing_paths -path_delay $kind -from $launch -to $capture -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $file [format "%-14s %-5s no path" registers $check]
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts $file [format "%-14s %-5s %8.1f ps  %s -> %s" registers $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    incr failures
  }
}

# ports
# A port's budget counts from the mean clock arrival of the registers, and in
# the flat netlist the engines' registers move that reference onto one of
# theirs. It arrived up to 100 ps earlier than the top's own reference at SS on
# the first build of cluster-09, so port paths here can miss where the top's sign-off passes.
foreach {check kind} {setup max hold min} {
  set found {}
  foreach side [list [list -from [all_inputs]] [list -to [all_outputs]]] {
    foreach path [find_timing_paths -path_delay $kind {*}$side -group_path_count 1 -sort_by_slack] {
      lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {[llength $found] == 0} {
    puts $file [format "%-14s %-5s no path" ports $check]
    incr failures
    continue
  }
  lassign [lindex [lsort -real -index 0 $found] 0] slack start end
  puts $file [format "%-14s %-5s %8.1f ps  %s -> %s" ports $check $slack $start $end]
  if {$slack < 0} {
    incr failures
  }
}
# Earliest arrival at each engine input after the engine's own registers are
# clocked, against the minimum input delays that the engine's views assume.
lassign $::env(FLAT_INPUT_BUDGETS) data_budget scan_budget
set earliest {}
if {!$::clock_tree_built} {
  puts $file "into engines  not judged: the budgets count from a built tree, and these clocks are ideal"
  set engines_judged {}
} else {
  set engines_judged $engines
}
foreach engine $engines_judged {
  set name [get_full_name $engine]
  set sum 0.0
  set count 0
  foreach clock_pin [get_pins $name/*/CLK] {
    set arrival [get_property $clock_pin arrival_min]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    puts $file "into engines  no register clock arrives in $name"
    incr failures
    continue
  }
  set reference [expr {$sum / $count}]
  foreach pin [get_pins -of_objects $engine -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} {
      continue
    }
    set first {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {![string match $name/* [get_full_name $load]]} {
        continue
      }
      set arrival [get_property $load arrival_min]
      if {[string is double -strict $arrival] && ($first eq {} || $arrival < $first)} {
        set first $arrival
      }
    }
    if {$first eq {}} {
      continue
    }
    set kind [expr {[string match scan_in* $port] ? "scan" : "data"}]
    set after [expr {$first - $reference}]
    if {![dict exists $earliest $kind] || $after < [lindex [dict get $earliest $kind] 0]} {
      dict set earliest $kind [list $after $name/$port]
    }
  }
}
foreach kind {data scan} budget [list $data_budget $scan_budget] {
  if {!$::clock_tree_built} {
    break
  }
  if {![dict exists $earliest $kind]} {
    puts $file [format "%-14s %-5s no path" "into engines" $kind]
    incr failures
    continue
  }
  lassign [dict get $earliest $kind] after pin
  puts $file [format "%-14s %-5s %8.1f ps  earliest after the engine's mean register clock, budget %s ps, at %s" \
    "into engines" $kind $after $budget $pin]
  if {$after < $budget} {
    incr failures
  }
}

puts $file [expr {$failures ? "FAIL" : "PASS"}]
close $file

# worst boundary paths in full
report_checks -path_delay max -through $into -format full_clock_expanded -digits 1 > $report_file.into_setup
report_checks -path_delay min -through $into -format full_clock_expanded -digits 1 > $report_file.into_hold
report_checks -path_delay max -through $out_of -format full_clock_expanded -digits 1 > $report_file.out_setup
report_checks -path_delay min -through $out_of -format full_clock_expanded -digits 1 > $report_file.out_hold
