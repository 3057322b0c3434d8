# clocks
# A speed grade sets its core period and crossing bound in the environment; the
# 900 MHz base has neither.
set shift_period 10000
if {$sdc_mode eq "shift"} {
  set clk_period $shift_period
  set hclk_period $shift_period
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set clk_period $::env(CORE_PERIOD_PS)
  set hclk_period 3333
} else {
  set clk_period 1111
  set hclk_period 3333
}
if {[info exists ::env(CROSSING_BOUND_PS)]} {
  set crossing_bound $::env(CROSSING_BOUND_PS)
} else {
  set crossing_bound 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$sdc_mode eq "shift"} {
  set_clock_uncertainty -setup 30 [get_clocks hclk]
  set_clock_uncertainty -hold 8 [get_clocks hclk]
} else {
  set_clock_uncertainty 100 [get_clocks hclk]
}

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

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival hclk]

set ingress_inputs [get_ports {in_valid in_data[*] in_tag[*]}]
set egress_outputs [get_ports {out_valid out_data[*] out_tag[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

if {$sdc_mode eq "shift"} {
  # tester, both clocks
  set_input_delay {*}$core_outside -max 3000 [concat $ingress_inputs [get_ports out_ready] $core_scan_inputs]
  set_input_delay {*}$core_outside -min 0 [concat $ingress_inputs [get_ports out_ready] $core_scan_inputs]
  set_output_delay {*}$core_outside -max 3000 [concat [get_ports in_ready] $egress_outputs $core_scan_outputs]
  set_output_delay {*}$core_outside -min 0 [concat [get_ports in_ready] $egress_outputs $core_scan_outputs]
  set_input_delay {*}$bus_outside -max 3000 [concat $ahb_inputs [get_ports {scan_in[16]}]]
  set_input_delay {*}$bus_outside -min 0 [concat $ahb_inputs [get_ports {scan_in[16]}]]
  set_output_delay {*}$bus_outside -max 3000 [concat $ahb_outputs [get_ports {scan_out[16]}]]
  set_output_delay {*}$bus_outside -min 0 [concat $ahb_outputs [get_ports {scan_out[16]}]]
} else {
  # ingress, west edge
  set_input_delay {*}$core_outside -max 450 $ingress_inputs
  set_input_delay {*}$core_outside -min 0 $ingress_inputs
  set_output_delay {*}$core_outside -max 450 [get_ports in_ready]
  set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

  # egress, east edge; out_ready moves the output register in the same cycle
  set egress_budget 560
  set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
  set_output_delay {*}$core_outside -min 0 $egress_outputs
  set_input_delay {*}$core_outside -max $egress_budget [get_ports out_ready]
  set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

  # ahb-lite, north edge
  set_input_delay {*}$bus_outside -max 1500 $ahb_inputs
  set_input_delay {*}$bus_outside -min 0 $ahb_inputs
  set_output_delay {*}$bus_outside -max 1500 $ahb_outputs
  set_output_delay {*}$bus_outside -min 0 $ahb_outputs

  # scan ports idle in mission mode and take the engines' 60% rule
  set core_scan_budget [expr {round(0.6 * $clk_period)}]
  set bus_scan_budget [expr {round(0.6 * $hclk_period)}]
  set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
  set_input_delay {*}$core_outside -min 0 $core_scan_inputs
  set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
  set_output_delay {*}$core_outside -min 0 $core_scan_outputs
  set_input_delay {*}$bus_outside -max $bus_scan_budget [get_ports {scan_in[16]}]
  set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[16]}]
  set_output_delay {*}$bus_outside -max $bus_scan_budget [get_ports {scan_out[16]}]
  set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[16]}]
}

# scan enables, free in the flow
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_outside -max 0 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
  # scan_en and scan_mode only change while shifting at 10 ns, so their setup gets the whole core periods that the
  # shift mode times them against; the func mode holds them at 0 and never times them
  set shift_cycles [expr {$shift_period / $clk_period}]
  set_multicycle_path -setup $shift_cycles -from [get_ports {scan_en scan_mode}]
  set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports {scan_en scan_mode}]
  # Flat timing across both levels takes the port reference from every register, the engines' too, which
  # are clocked earlier than the top's, and read the scan inputs' hold 23 ps worse than this view (run
  # checks-01). Repair keeps 30 ps more hold on them.
  set_input_delay {*}$core_outside -min -30 $core_scan_inputs
  # out_ready reaches the egress output registers through a few gates. After the detailed route the sign-off
  # timer read its hold about 8 ps worse than this view, -1.9 ps at FF once the trunk had its repeaters, so
  # repair keeps 15 ps more hold on it.
  set_input_delay {*}$core_outside -min -15 [get_ports out_ready]
  # A speed grade may keep setup margin on the inputs that are not registered at the edge, where sign-off
  # took its port reference later than this view did.
  if {[info exists ::env(FLOW_INPUT_SETUP_MARGIN_PS)]} {
    set margin $::env(FLOW_INPUT_SETUP_MARGIN_PS)
    set_input_delay {*}$core_outside -max [expr {$core_scan_budget + $margin}] $core_scan_inputs
    set_input_delay {*}$core_outside -max [expr {$egress_budget + $margin}] [get_ports out_ready]
  }
}

# asynchronous resets
# each reset has a zero input delay on one clock, so that its first stages are endpoints
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
# rst_n may change at any time and enters through a two-flop synchronizer on clk. Its wire to the first stage
# is bounded instead of being timed against a clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer absorbs any hold violation on rst_n
set_false_path -hold -from [get_ports rst_n]
# hresetn may assert at any time and is released on an hclk edge. The front end takes it directly and the core
# through a synchronizer, so its wires are bounded like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports hresetn]
# hold on hresetn rests on the fabric releasing it on an hclk edge, not on this layout
set_false_path -hold -from [get_ports hresetn]

# clock-domain crossings
# clk and hclk are asynchronous. Every path between them ends in a synchronizer or in data that is held while a
# synchronized request or acknowledge is up, so each direction is bounded below one core period, never cut.
# acknowledge and read data into the front end
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# request, address and write data into the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hold between asynchronous clocks has no fixed edge to check against
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# likewise from the front end into the core
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
