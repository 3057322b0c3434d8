source $::env(FLOW_DIR)/common/corners.tcl

# placed databases are timed with ideal clocks on placement wires, routed ones
# with the tree and their own parasitics
if {[info exists ::env(INPUT_SPEF)] && $::env(INPUT_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(INPUT_SPEF)
  }
} else {
  estimate_parasitics -placement
}

proc pins_of {pattern pin} {
  set found {}
  foreach inst [get_cells -hierarchical $pattern] {
    lappend found {*}[get_pins -quiet [get_full_name $inst]/$pin]
  }
  return $found
}

# worst setup path of each class at the slow corner
set action_macros [get_cells -quiet -hierarchical u_action_store.bank*.u_bank.u_*macro]
set header_macros [get_cells -quiet -hierarchical slot*.u_vector_port.u_bank.u_macro]
set classes [list \
  pick [list -to [pins_of u_scheduler.pick* D]] \
  "fetch to the macro enables" [list -to [concat [pins_of u_action_store.bank*.u_bank.u_*gate.u_cell ENA] \
    [get_pins -quiet -of_objects $action_macros -filter "direction == input"]]] \
  "bank read" [list -from $action_macros] \
  "bank select" [list -from [get_cells -quiet -hierarchical u_action_store.bank*.u_bank.upper_selected*]] \
  "pointer loop" [list -to [pins_of slot*.u_slot.execute_pointer* D]] \
  add [list -from [get_cells -hierarchical slot*.u_slot.extract_field*] -to [pins_of slot*.u_slot.execute_result* D]] \
  "header-vector outputs" [list -from $header_macros] \
  "input ports" [list -from [all_inputs] -to [all_registers -data_pins]] \
  "output ports" [list -to [all_outputs]]]
set report [open $::env(CLASS_REPORT) w]
foreach {name options} $classes {
  set empty 0
  foreach {option objects} $options {
    if {[llength $objects] == 0} {
      set empty 1
    }
  }
  if {$empty} {
    puts $report [format "%-28s %9s" $name "none"]
    continue
  }
  set paths [find_timing_paths -path_delay max -corner slow {*}$options]
  if {[llength $paths] == 0} {
    puts $report [format "%-28s %9s" $name "untimed"]
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-28s %9.1f  %s to %s" $name [expr {[get_property $path slack]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
