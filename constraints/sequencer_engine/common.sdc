# clock
# A speed grade sets its core period in the environment; the 900 MHz base has none.
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set clk_period $::env(CORE_PERIOD_PS)
} else {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test mode
if {$sdc_mode eq "func"} {
  # scan and its clock-gate bypass are held off in mission mode
  set_case_analysis 0 [get_ports scan_en]
  # no test muxes switch in mission mode
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
  # every flop shifts and every clock gate is open while the chains load
  set_case_analysis 1 [get_ports scan_en]
  # test muxes stay in test position while shifting
  set_case_analysis 1 [get_ports scan_mode]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram views are typical only, so they take a wider derate at every corner
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# every pin is registered next to it, and the cluster keeps 60% of the period for its own wires
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {round(0.6 * $clk_period)}]
# Every input is driven from a register of the cluster, whose data reaches the
# engine pins no earlier than 45 ps after the engine's own registers are clocked
# at FF, and scan data no earlier than 40 ps. The cluster's timing holds both
# through these views, and flat timing checks them.
set input_hold_budget 45
set scan_hold_budget 40

# load
set load_inputs [get_ports {load_valid load_data[*] load_tag[*]}]
set_input_delay {*}$outside -max $port_budget $load_inputs
set_input_delay {*}$outside -min $input_hold_budget $load_inputs
set_output_delay {*}$outside -max $port_budget [get_ports load_credit]
set_output_delay {*}$outside -min 0 [get_ports load_credit]

# unload
set_input_delay {*}$outside -max $port_budget [get_ports unload_grant]
set_input_delay {*}$outside -min $input_hold_budget [get_ports unload_grant]
set unload_outputs [get_ports {unload_request unload_valid unload_data[*] unload_tag[*]}]
set_output_delay {*}$outside -max $port_budget $unload_outputs
set_output_delay {*}$outside -min 0 $unload_outputs

# program and configuration
set control_inputs [get_ports {program_write program_address[*] program_data[*] config_enable config_start_pointer[*] config_action_limit[*]}]
set_input_delay {*}$outside -max $port_budget $control_inputs
set_input_delay {*}$outside -min $input_hold_budget $control_inputs

# status
set status_outputs [get_ports {status_threads_live[*] status_actions[*] status_limit_event}]
set_output_delay {*}$outside -max $port_budget $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# reset, already synchronized to clk by the cluster
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min $input_hold_budget [get_ports rst_n]

# scan
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $port_budget $scan_inputs
set_input_delay {*}$outside -min $scan_hold_budget $scan_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
