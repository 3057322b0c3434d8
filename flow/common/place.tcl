set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ports, slew and load
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

# setup at the slow corner, clocks still ideal
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_wns
report_tns
report_design_area

# every cell on the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# netlist for the equivalence check, without the physical-only cells
set physical {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  if {[string match TAPCELL* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)
