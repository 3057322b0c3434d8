# scan_en and scan_mode stay free, so that repair sees the shift paths at the mission period
set sdc_mode flow
source [file join [file dirname [info script]] common.sdc]

# Repair keeps 2 ps of hold above the uncertainties: sign-off read hold at FF up
# to 1.7 ps below the routed estimate on which repair ends.
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -hold 102 [get_clocks hclk]
