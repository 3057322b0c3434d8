source $::env(FLOW_DIR)/common/platform.tcl

set_thread_count $::env(THREADS)

# slow corner for setup, fast for hold
set timing_corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : {slow fast}}]
define_corners {*}$timing_corners

# views: the kit's cells and the engine's abstract, each corner with its own engine view
set engine_master $::env(ENGINE_MASTER)
set engine_views $::env(ENGINE_VIEWS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $engine_views/$engine_master.lef
foreach corner $timing_corners {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $engine_views/${engine_master}_[dict get $corner_files $corner].lib
}
read_db $::env(INPUT_DB)

# Port budgets follow the built tree, so the constraints are read with the tree
# flag set once the clock port no longer reaches a register or an engine directly.
set ::clock_tree_built 1
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    set ::clock_tree_built 0
    break
  }
}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
foreach {layer resistance} $::env(UPPER_LAYER_RESISTANCE) {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use_cells

set signal_layers $::env(SIGNAL_LAYERS)
set clock_layers $::env(CLOCK_LAYERS)
