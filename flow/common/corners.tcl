source $::env(FLOW_DIR)/common/platform.tcl

set_thread_count $::env(THREADS)

# slow corner for setup, fast for hold
set timing_corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : {slow fast}}]
define_corners {*}$timing_corners

# views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach corner $timing_corners {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
  foreach lib $macro_libraries {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT_DB)

# Port budgets follow the built tree, so the constraints are read with the tree
# flag set once the clock port no longer reaches a register or macro directly.
set ::clock_tree_built 1
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    set ::clock_tree_built 0
    break
  }
}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/derate.tcl
source $::env(FLOW_DIR)/common/rc.tcl
set_dont_use $dont_use_cells

# worst setup and hold at each corner, in ps
proc report_corner_slack {path title} {
  set file [open $path a]
  puts $file $title
  foreach corner $::timing_corners {
    puts $file [format "  %-8s setup wns %7.1f tns %9.1f, hold wns %7.1f tns %9.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $file
}
