source $::env(FLOW_DIR)/cluster/open.tcl

set block [ord::get_db_block]
foreach name {die_width die_height} {
  set $name [[odb::dbDoubleProperty_find $block $name] getValue]
}

# Bumps: VDD and VSS alternate on a lattice of half the bump pitch, each net on
# every other node, so that each has its own pitch both ways. The lattice is centred
# on the die with an even count of nodes each way, so that the two nets mirror each
# other and neither is farther from the die edges.
set bump_pitch $::env(BUMP_PITCH)
set bump_pad $::env(BUMP_PAD)
set lattice [expr {$bump_pitch / 2.0}]
set columns [expr {int(floor(($die_width - $bump_pad) / $lattice)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $lattice)) + 1}]
set columns [expr {$columns - $columns % 2}]
set rows [expr {$rows - $rows % 2}]
set x0 [expr {($die_width - ($columns - 1) * $lattice) / 2.0}]
set y0 [expr {($die_height - ($rows - 1) * $lattice) / 2.0}]
set first_bump [dict create VDD $x0 VSS [expr {$x0 + $lattice}]]
set bump_file [open $::env(REPORT_DIR)/bumps.tsv w]
puts $bump_file "net\tx\ty\tpad"
for {set column 0} {$column < $columns} {incr column} {
  for {set row [expr {$column % 2}]} {$row < $rows} {incr row 2} {
    puts $bump_file [format "%s\t%.3f\t%.3f\t%.1f" [expr {$column % 2 ? "VSS" : "VDD"}] \
      [expr {$x0 + $column * $lattice}] [expr {$y0 + $row * $lattice}] $bump_pad]
  }
}
close $bump_file
puts [format "power: bump lattice %d x %d at %.1f um from (%.3f, %.3f), %d bumps a net, each net on a %.1f um pitch" \
  $columns $rows $lattice $x0 $y0 [expr {$columns * $rows / 4}] $bump_pitch]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps in the spine and channels, M7 across the engines, M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
foreach layer {M5 M6 M7 M8} {
  lassign $::env(${layer}_STRAP) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# M9 straps in pairs under each bump column, within its pad; an offset places a strap's centre
set m9_width $::env(M9_STRAP_WIDTH)
dict for {net first} $first_bump {
  foreach side {-1 1} {
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch $bump_pitch \
      -offset [expr {$first + $side * $bump_pad / 4.0}]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts, more than the default array gives
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(M6_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
# denser V8 arrays break the deck's rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(M8_M9_CUT_PITCH)

# engines: their M6 straps join the M7 straps above them
define_pdn_grid -name engines -macro -cells $engine_master -voltage_domains CORE
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch $::env(M6_M7_CUT_PITCH)

pdngen -failed_via_report $::env(REPORT_DIR)/power_grid_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
