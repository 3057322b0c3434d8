source $::env(FLOW_DIR)/common/open.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# first timing-driven placement, which the scan chains and spare groups follow
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

estimate_parasitics -placement
report_wns
report_tns

write_db $::env(OUTPUT_DB)
