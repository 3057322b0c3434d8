source $::env(FLOW_DIR)/common/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Port buffers left some inner nets with the name of the port they used to
# reach, which reads as a second driver of that port's net. They are renamed.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename [string map {[ _ ] {}} [$bterm getName]]_inner
  }
}

# memories off the tree
# The tree builder gives macros a tree of their own, which clocks them well ahead
# of the registers. Their clock pins leave the clock net here and join a leaf of
# the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the clock net"

# Where a macro is clocked through a clock gate of its own, the gate leaves the
# clock net instead, and joins the tree where a macro's buffer would.
set macro_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend macro_gates [list $iterm $load]
      break
    }
  }
}
foreach gate $macro_gates {
  [lindex $gate 0] disconnect
}
puts "cts: [llength $macro_gates] macro clock gates taken off the clock net"

# spare flops off the tree
# Left on the clock net, the spares of a group get leaf buffers of their own.
# They join the nearest leaf that clocks working registers once the tree stands.
set spare_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend spare_clocks $iterm
  }
}
foreach iterm $spare_clocks {
  $iterm disconnect
}
puts "cts: [llength $spare_clocks] spare flop clock pins taken off the clock net"

# register tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# memories beside the leaves
# Each macro gets a buffer of its own, driven by the parent of the nearest leaf
# buffer of the ungated tree, so that it is clocked at the same level as the
# registers. The buffer stands at its clock pins.
proc ungated {net clock_net} {
  while {$net ne $clock_net} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst getFirstOutput] eq "NULL"} {
    continue
  }
  set output [[$inst getFirstOutput] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL" || ![ungated $input $clock_net]} {
    continue
  }
  foreach load [$output getITerms] {
    if {[[[$load getInst] getMaster] isSequential]} {
      set box [$inst getBBox]
      lappend leaves [list $inst $input [$box xCenter] [$box yCenter]]
      break
    }
  }
}
if {[llength $leaves] == 0} {
  error "no leaf of the clock tree found"
}
set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
foreach macro [lsort -unique [lmap iterm $macro_clocks {$iterm getInst}]] {
  set pins {}
  foreach iterm $macro_clocks {
    if {[$iterm getInst] eq $macro} {
      lappend pins $iterm
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest {}
  set distance 1e18
  foreach leaf $leaves {
    lassign $leaf inst parent lx ly
    set length [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$length < $distance} {
      set distance $length
      set nearest $leaf
    }
  }
  lassign $nearest leaf parent
  set name [string map {\\ {} . _ [ _ ] _} [$macro getName]]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer getFirstOutput] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # beside the pins, just off the macro
  set box [$macro getBBox]
  set left [expr {abs($x - [$box xMin]) < abs($x - [$box xMax])}]
  set bx [expr {$left ? [$box xMin] - 2 * $dbu - [$macro_buffer getWidth] : [$box xMax] + 2 * $dbu}]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, whose leaf %s stands %.1f um away" [$macro getName] \
    [$buffer getName] [$parent getName] [$leaf getName] [expr {$distance / double($dbu)}]]
}

# macro clock gates beside their macros, on the parent of the nearest leaf
foreach gate $macro_gates {
  lassign $gate iterm load
  set inst [$iterm getInst]
  set macro [$load getInst]
  lassign [$load getAvgXY] found x y
  set nearest {}
  set distance 1e18
  foreach leaf $leaves {
    lassign $leaf leaf_inst parent lx ly
    set length [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$length < $distance} {
      set distance $length
      set nearest $leaf
    }
  }
  lassign $nearest leaf parent
  $iterm connect $parent
  if {$::env(CTS_MACRO_GATE) ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)]
  }
  set box [$macro getBBox]
  set left [expr {abs($x - [$box xMin]) < abs($x - [$box xMax])}]
  set width [[$inst getMaster] getWidth]
  set gx [expr {$left ? [$box xMin] - 2 * $dbu - $width : [$box xMax] + 2 * $dbu}]
  $inst setLocation $gx $y
  $inst setPlacementStatus PLACED
  puts [format "cts: %s gated by %s from %s, whose leaf %s stands %.1f um away" [$macro getName] \
    [$inst getName] [$parent getName] [$leaf getName] [expr {$distance / double($dbu)}]]
}

# spare flops onto the nearest leaf
# Only a leaf that clocks working flip-flops will do, since some leaves drive
# clock gates alone.
set register_leaves {}
foreach leaf $leaves {
  foreach load [[[[lindex $leaf 0] getFirstOutput] getNet] getITerms] {
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend register_leaves $leaf
      break
    }
  }
}
set joined [dict create]
foreach iterm $spare_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  set distance 1e18
  foreach leaf $register_leaves {
    lassign $leaf inst parent lx ly
    set length [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$length < $distance} {
      set distance $length
      set nearest $inst
    }
  }
  $iterm connect [[$nearest getFirstOutput] getNet]
  dict set joined [$nearest getName] $nearest
}
puts "cts: [llength $spare_clocks] spare flops joined [dict size $joined] of the nearest leaves"

# The spares' load and wire took 69 clock pins over the slew limit at TT, so
# each leaf that took spares is one tree buffer stronger.
set sizes $::env(CTS_BUFFERS)
dict for {name inst} $joined {
  set size [lsearch -exact $sizes [[$inst getMaster] getName]]
  if {$size >= 0 && $size < [llength $sizes] - 1} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
  }
}
global_connect
detailed_placement

source $::env(FLOW_DIR)/common/scan_order.tcl
scan_order $reports/scan_order.rpt

# constraints again, port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/common/derate.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file delete $reports/cts.rpt
report_corner_slack $reports/cts.rpt "clock tree built, before repair (ps)"
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt

# setup at the slow corner, hold at both
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# delay cells serve hold alone, and stay out of every other repair
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_dont_use [get_lib_cells $hold_cells]
# A delay cell that drives a long net can pass the slew limit, so design
# rules are repaired again, and hold once more for what that took.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_slack $reports/cts.rpt "after repair (ps)"
report_design_area >> $reports/cts.rpt

write_db $::env(OUTPUT_DB)
