source $::env(FLOW_DIR)/common/platform.tcl

set_thread_count $::env(THREADS)

# views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libraries $::env(CORNER)] {
  read_liberty $lib
}
foreach lib $macro_libraries {
  read_liberty $lib
}

# design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/derate.tcl
source $::env(FLOW_DIR)/common/rc.tcl
set_dont_use $dont_use_cells
