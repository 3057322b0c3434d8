source $::env(FLOW_DIR)/common/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid, whose M6 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing $::env(M6_STRAP_SPACING) \
  -pitch $::env(M6_STRAP_PITCH) -offset $::env(M6_STRAP_OFFSET) -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories, supply pins on M4 under the M5 straps
# The M4 to M5 arrays are spread to the cut pitch, because the default arrays stand
# closer than the deck's via spacing. The M5 to M6 rule already spaces its cuts.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset $::env(MACRO_STRAP_OFFSET)
add_pdn_connect -grid memories -layers {M4 M5} -cut_pitch $::env(STRAP_CUT_PITCH)
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# every supply pin on the grid
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open > 0} {
  error "$open supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
