source $::env(FLOW_DIR)/common/platform.tcl

set_thread_count $::env(THREADS)

# views: the kit's cells and the engine's abstract
set engine_master $::env(ENGINE_MASTER)
set engine_views $::env(ENGINE_VIEWS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $engine_views/$engine_master.lef
foreach lib [corner_libraries $::env(CORNER)] {
  read_liberty $lib
}
read_liberty $engine_views/${engine_master}_[dict get $corner_files $::env(CORNER)].lib

# design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
# On-chip variation comes from the constraints alone: the memories' own derate is
# already inside the engine views.
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/rc.tcl
# the platform gives M8 and M9 no resistance, which stops the drop analysis
foreach {layer resistance} $::env(UPPER_LAYER_RESISTANCE) {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use_cells

# the top routes one layer above the engines
set signal_layers $::env(SIGNAL_LAYERS)
set clock_layers $::env(CLOCK_LAYERS)
