# on-chip variation at every corner
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only
foreach master $macro_masters {
  set macro_cells [get_lib_cells */$master]
  set_timing_derate -early [expr {1.0 - $macro_typical_derate}] -cell_delay $macro_cells
  set_timing_derate -late [expr {1.0 + $macro_typical_derate}] -cell_delay $macro_cells
}
