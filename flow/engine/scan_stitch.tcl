source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]

# chain members: every scan flop but the spares, which keep their inputs tied
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [$box xCenter] [$box yCenter]]
  }
}
set chains 0
while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
  incr chains
}

# Chains take vertical stripes of equal count from west to east. Each runs north
# along the western half of its stripe and back south along the eastern half, so
# that both ends lie at the south edge beside the chain's pins.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

  set scan_in [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $qn connect $net
    }
  }

  # the chain's output replaces the tie that held the port low
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  lappend lengths [llength $order]
}

puts "scan chains: $chains, lengths [join $lengths { }]"
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [lindex $lengths $chain] flops"
}
close $report
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  error "chains differ by [expr {$longest - $shortest}] flops"
}

# no flop left on the tie
set ground [$block findNet VSS]
foreach iterm [$ground getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    error "[[$iterm getInst] getName] has its scan input on the supply"
  }
}

write_db $::env(OUTPUT_DB)
