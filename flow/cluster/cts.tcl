source $::env(FLOW_DIR)/cluster/corners.tcl
source $::env(FLOW_DIR)/cluster/clock_report.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
foreach name {die_height engine_width column_pitch spine_bottom spine_top} {
  set $name [[odb::dbDoubleProperty_find $block $name] getValue]
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

proc place_near {inst x y} {
  upvar #0 dbu dbu row_height row_height site_width site_width
  set x [expr {round(($x - [[$inst getMaster] getWidth] / 2.0 / $dbu) / $site_width) * $site_width}]
  set y [expr {floor($y / $row_height) * $row_height}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# a clock buffer at a place, driven by a net, driving a new net of its own name
proc clock_buffer {name master x y input} {
  upvar #0 block block db db
  set inst [odb::dbInst_create $block [$db findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_near $inst $x $y
  return $net
}

# a buffer ahead of a cell's clock input, beside it, to delay what follows
proc delay_ahead {iterm name master} {
  upvar #0 block block
  set input [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set net [clock_buffer $name $master [expr {$x / double([$block getDbUnitsPerMicron])}] \
    [expr {$y / double([$block getDbUnitsPerMicron])}] $input]
  $iterm disconnect
  $iterm connect $net
  return $net
}

# Every signal port that is read or driven keeps a buffer of its own. Setup
# repair at placement can take one out on a tight path, so each port without one
# gets it back, and the port nets are then held for the later repairs.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in {clk hclk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set master [expr {[llength $iterms] == 1 ? [[[lindex $iterms 0] getInst] getMaster] : "NULL"}]
  if {$master eq "NULL" || ![string match BUF* [$master getName]]} {
    set name port_[string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name $name -net_name $name
    puts "cts: [$bterm getName] buffered again"
  }
  [$bterm getNet] setDoNotTouch 1
}

# The engine's own tree delays its registers behind its clock pin by the
# insertion delay that its views give. The top clocks the engine pins that much
# ahead of its own registers, so that flat timing across the boundary sees both
# sides on one edge.
set views [dict create late $engine_views/${engine_master}_SS.lib early $engine_views/${engine_master}_FF.lib]

# sinks of the core clock leave the port's net
set clock_net [[$block findBTerm clk] getNet]
set engine_pins {}
set sinks {}
set spare_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend engine_pins $iterm
  } elseif {[string match spare_* [$inst getName]]} {
    lappend spare_clocks $iterm
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}
puts "cts: [llength $engine_pins] engine clock pins, [llength $sinks] top sinks and [llength $spare_clocks] spare flops on clk"

# Trunk: from the clock pin straight down the central channel to the middle of
# the spine, a buffer every TRUNK_STEP um.
set trunk_buffer $::env(TRUNK_BUFFER)
set columns $::env(ENGINE_COLUMNS)
set channel [expr {$column_pitch - $engine_width}]
set channel_x [expr {($columns / 2) * $column_pitch - $channel / 2.0}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set trunk_top [expr {$die_height - $::env(TRUNK_PIN_OFFSET)}]
set trunk_steps [expr {max(1, int(ceil(($trunk_top - $spine_middle) / $::env(TRUNK_STEP))))}]
set net $clock_net
for {set stage 0} {$stage <= $trunk_steps} {incr stage} {
  set y [expr {$trunk_top - $stage * ($trunk_top - $spine_middle) / $trunk_steps}]
  set net [clock_buffer trunk_$stage $trunk_buffer $channel_x $y $net]
}
set centre_net $net
puts [format "cts: trunk of %d buffers at x %.2f from y %.2f to %.2f" [expr {$trunk_steps + 1}] $channel_x \
  $trunk_top $spine_middle]

# Spine: the centre feeds a west and an east half, each half two columns. The
# halves stand on the spine's north edge, clear of the keep-out below channel 0.
# A repeater halfway to each half keeps the half buffers' inputs within the
# registers' slew limit at TT, which the 105 um from the centre alone did not.
set half_y [expr {$spine_top - $::env(HALF_NODE_INSET)}]
set column_nets {}
for {set half 0} {$half < 2} {incr half} {
  set first [expr {$half * $columns / 2}]
  set last [expr {$first + $columns / 2 - 1}]
  set half_x [expr {(($first + $last) / 2.0) * $column_pitch + $engine_width / 2.0}]
  set feed_net [clock_buffer feed_$half $trunk_buffer [expr {($half_x + $channel_x) / 2.0}] $half_y $centre_net]
  set half_net [clock_buffer half_$half $trunk_buffer $half_x $half_y $feed_net]
  for {set column $first} {$column <= $last} {incr column} {
    set column_x [expr {$column * $column_pitch + $engine_width / 2.0}]
    dict set column_nets $column [clock_buffer column_$column $trunk_buffer $column_x $spine_middle $half_net]
  }
}

# Each column: a driver for its two engine pins, a tap for the top's registers
# and a tap for its clock gates. The gates get a tap of their own so that the
# registers behind them can be brought level with the rest.
set engine_nets {}
set register_nets {}
set gate_nets {}
dict for {column net} $column_nets {
  set column_x [expr {$column * $column_pitch + $engine_width / 2.0}]
  dict set engine_nets $column [clock_buffer engine_$column $::env(ENGINE_CLOCK_BUFFER) $column_x $spine_middle $net]
  dict set register_nets $column [clock_buffer tap_$column $::env(TAP_BUFFER) $column_x $spine_middle $net]
  dict set gate_nets $column [clock_buffer gates_$column $::env(TAP_BUFFER) $column_x $spine_middle $net]
}
foreach iterm $engine_pins {
  lassign [$iterm getAvgXY] found x y
  set column [expr {min($columns - 1, int(double($x) / $dbu / $column_pitch))}]
  $iterm connect [dict get $engine_nets $column]
}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set column [expr {min($columns - 1, max(0, int(round((double($x) / $dbu - $engine_width / 2.0) / $column_pitch))))}]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect [dict get $gate_nets $column]
  } else {
    $iterm connect [dict get $register_nets $column]
  }
}
foreach column [dict keys $column_nets] {
  puts "cts: column $column taps drive [llength [[dict get $register_nets $column] getITerms]] registers and\
 [llength [[dict get $gate_nets $column] getITerms]] clock gates"
}

# hclk: a small tree below its pin, registers and clock gates on taps of their own
set bus_net [[$block findBTerm hclk] getNet]
set bus_x [expr {double([[[$block findBTerm hclk] getBBox] xCenter]) / $dbu}]
set bus_sinks [$bus_net getITerms]
foreach iterm $bus_sinks {
  $iterm disconnect
}
set bus_y [expr {$die_height - $::env(TRUNK_PIN_OFFSET)}]
set bus_root [clock_buffer bus_root $::env(TAP_BUFFER) $bus_x $bus_y $bus_net]
set bus_registers [clock_buffer bus_tap $::env(TAP_BUFFER) $bus_x $bus_y $bus_root]
set bus_gates [clock_buffer bus_gates $::env(TAP_BUFFER) $bus_x $bus_y $bus_root]
foreach iterm $bus_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $bus_gates
  } else {
    $iterm connect $bus_registers
  }
}
detailed_placement
estimate_parasitics -placement

# A gate whose enable comes late from a pin gets a shallow branch of its own: a
# driver beside it and a leaf buffer for each nearby group of its registers. Its
# registers then stand early of the others, and the delay buffers that bring
# them level go ahead of the gate, which gives its enable that much more time.
set shallow_leaves {}
foreach name $::env(SHALLOW_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "cts: no clock gate $name"
  }
  # the gate itself may take a faster flavour, whose enable setup is shorter
  if {$::env(SHALLOW_GATE_FLAVOUR) ne ""} {
    regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$gate getMaster] getName] -> stem
    $gate swapMaster [[ord::get_db] findMaster $stem$::env(SHALLOW_GATE_FLAVOUR)]
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
  }
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  set label [string map {. _ [ _ ] _ \\ {}} $name]
  set trunk [clock_buffer shallow_$label $::env(SHALLOW_DRIVER) [expr {double($gate_x) / $dbu}] \
    [expr {double($gate_y) / $dbu}] $gated_net]
  set rows [expr {max(1, int(round(sqrt([llength $loads] / double($::env(SHALLOW_LEAF_SIZE))))))}]
  set by_y [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr {$ay < $by ? -1 : ($ay > $by ? 1 : 0)}
  }}} $loads]
  set per_row [expr {int(ceil([llength $by_y] / double($rows)))}]
  set leaves 0
  for {set row 0} {$row < $rows} {incr row} {
    set band [lsort -command {apply {{a b} {
      lassign [$a getAvgXY] found ax ay
      lassign [$b getAvgXY] found bx by
      expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
    }}} [lrange $by_y [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]]
    set count [expr {max(1, int(round([llength $band] / double($::env(SHALLOW_LEAF_SIZE)))))}]
    set size [expr {int(ceil([llength $band] / double($count)))}]
    for {set start 0} {$start < [llength $band]} {incr start $size} {
      set members [lrange $band $start [expr {$start + $size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set leaf [clock_buffer shallow_${label}_$leaves $::env(SHALLOW_LEAF_BUFFER) \
        [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}] $trunk]
      foreach iterm $members {
        $iterm connect $leaf
      }
      lappend shallow_leaves $leaf
      incr leaves
    }
  }
  puts "cts: $name drives [llength $loads] registers through one driver and $leaves leaf buffers"
}

# leaves below the taps and behind the clock gates
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $::env(SHALLOW_GATES)} {
    lappend gated [[$inst findITerm GCLK] getNet]
  }
}
lappend gated {*}$shallow_leaves
set leaf_nets [concat [dict values $register_nets] [dict values $gate_nets] [list $bus_registers $bus_gates] $gated]
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# spare flops onto the nearest leaf of a register tap
# Left with the registers, the spares of a remote group got leaves of their
# own. They join the nearest leaf that clocks working flip-flops, below a tap
# and never behind a clock gate, before the latencies are balanced.
set tap_nets [lmap net [dict values $register_nets] {$net getName}]
set spare_leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getFirstOutput] eq "NULL"} {
    continue
  }
  set working 0
  foreach load [[[$inst getFirstOutput] getNet] getITerms] {
    set flop [$load getInst]
    if {[string match SDFH* [[$flop getMaster] getName]] && ![string match spare_* [$flop getName]]} {
      set working 1
      break
    }
  }
  set net [[$inst findITerm A] getNet]
  while {$working && [$net getName] ni $tap_nets} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set working 0
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$working} {
    set box [$inst getBBox]
    lappend spare_leaves [list $inst [$box xCenter] [$box yCenter]]
  }
}
foreach iterm $spare_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  set distance 1e18
  foreach leaf $spare_leaves {
    lassign $leaf inst lx ly
    set length [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$length < $distance} {
      set distance $length
      set nearest $inst
    }
  }
  $iterm connect [[$nearest getFirstOutput] getNet]
}
puts "cts: [llength $spare_clocks] spare flops joined the nearest of [llength $spare_leaves] register leaves"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance: every group of a clock's registers on one latency, and each column's
# engine pins the engine's insertion delay ahead of it. A group is the registers
# of a tap, those behind one clock gate, or the engine pins of a column. Delay
# buffers go in front of the group's driver until each stands within half a
# buffer's delay of its aim.
set groups {}
dict for {column net} $register_nets {
  set driver [[$net getFirstOutput] getInst]
  lappend groups [list registers_$column clk registers [$driver findITerm A] $net]
  set driver [[[dict get $engine_nets $column] getFirstOutput] getInst]
  lappend groups [list engines_$column clk engine [$driver findITerm A] [dict get $engine_nets $column]]
}
lappend groups [list bus_registers hclk registers [[[$bus_registers getFirstOutput] getInst] findITerm A] $bus_registers]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock [expr {[[$inst findITerm CLK] getNet] in [tree_nets $bus_net] ? "hclk" : "clk"}]
    lappend groups [list gate_[$inst getName] $clock registers [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]]
  }
}
set delay_buffer $::env(CLOCK_DELAY_BUFFER)
set unit $::env(CLOCK_DELAY_STEP)
set means {}
set offsets {}
set aims [dict create clk 0.0 hclk 0.0]
foreach group $groups {
  lassign $group label clock kind
  dict set means $label [group_arrival $group]
  dict set offsets $label [group_offset $group $views late]
  dict set aims $clock [expr {max([dict get $aims $clock], [dict get $means $label] + [dict get $offsets $label])}]
  if {$kind eq "engine"} {
    puts [format "cts: %s pins at %.1f ps, engine registers %.1f ps behind them" $label [dict get $means $label] \
      [dict get $offsets $label]]
  }
}
puts [format "cts: aims %.1f ps on clk and %.1f ps on hclk" [dict get $aims clk] [dict get $aims hclk]]

# The aim of a clock is its latest group that carries no delay buffer. A group
# takes as many whole buffers as it is short of its aim, and gives back its
# last buffer once it stands more than 0.6 of one past it, so that an early
# guess of the unit does not leave it late of the rest. A group within half a
# buffer of its aim is left, so that the rounds end.
proc natural_aims {groups means offsets delays} {
  set aims [dict create clk 0.0 hclk 0.0]
  foreach group $groups {
    lassign $group label clock
    if {[dict exists $delays $label] && [llength [dict get $delays $label]] > 0} {
      continue
    }
    dict set aims $clock [expr {max([dict get $aims $clock], [dict get $means $label] + [dict get $offsets $label])}]
  }
  return $aims
}

proc delay_remove {input buffer} {
  set inner [[$buffer findITerm A] getNet]
  set outer [$input getNet]
  $input disconnect
  $input connect $inner
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $outer
}
set delays [dict create]
set rounds 0
while {1} {
  set aims [natural_aims $groups $means $offsets $delays]
  set added {}
  set removed 0
  foreach group $groups {
    lassign $group label clock kind input
    set late [expr {[dict get $aims $clock] - [dict get $offsets $label] - [dict get $means $label]}]
    if {$late > $unit / 2.0} {
      set count [expr {max(1, int($late / $unit))}]
      for {set index 0} {$index < $count} {incr index} {
        set name delay_${rounds}_[llength $added]_$index
        delay_ahead $input $name $delay_buffer
        dict lappend delays $label [$block findInst clkbuf_$name]
      }
      lappend added [list $group $count]
    } elseif {$late < -0.6 * $unit && [dict exists $delays $label] && [llength [dict get $delays $label]] > 0} {
      set buffers [dict get $delays $label]
      delay_remove $input [lindex $buffers end]
      dict set delays $label [lrange $buffers 0 end-1]
      incr removed
    }
  }
  puts [format "cts: round %d, %d groups delayed by %d buffers of about %.1f ps, %d buffers taken back" $rounds \
    [llength $added] [tcl::mathop::+ 0 {*}[lmap entry $added {lindex $entry 1}]] $unit $removed]
  if {[llength $added] == 0 && $removed == 0} {
    break
  }
  incr rounds
  if {$rounds > $::env(CLOCK_DELAY_ROUNDS)} {
    error "cts: latencies still apart after $rounds rounds of delay buffers"
  }
  detailed_placement
  estimate_parasitics -placement
  set gained {}
  foreach group $groups {
    lassign $group label
    set before [dict get $means $label]
    dict set means $label [group_arrival $group]
    foreach entry $added {
      if {[lindex $entry 0 0] eq $label} {
        lappend gained [expr {([dict get $means $label] - $before) / [lindex $entry 1]}]
      }
    }
  }
  if {[llength $gained] > 0} {
    set unit [expr {max($unit / 2.0, [mean $gained])}]
  }
}

# Trim: half a buffer is still 15 ps at SS. Each group that stands further
# than CLOCK_TRIM from its aim tries its last delay buffer in each size of
# CLOCK_TRIM_BUFFERS, without it, or one more buffer of each size, and keeps
# the choice that lands nearest.
proc group_error {group aims offsets} {
  lassign $group label clock
  return [expr {[group_arrival $group] + [dict get $offsets $label] - [dict get $aims $clock]}]
}
set aims [natural_aims $groups $means $offsets $delays]
set trims $::env(CLOCK_TRIM_BUFFERS)
set trimmed 0
foreach group $groups {
  lassign $group label clock kind input
  set error [group_error $group $aims $offsets]
  if {abs($error) <= $::env(CLOCK_TRIM)} {
    continue
  }
  set buffers [expr {[dict exists $delays $label] ? [dict get $delays $label] : {}}]
  set best [list [expr {abs($error)}] keep {}]
  if {[llength $buffers] > 0} {
    set last [lindex $buffers end]
    set master [[$last getMaster] getName]
    foreach trial $trims {
      $last swapMaster [$db findMaster $trial]
      set trial_error [group_error $group $aims $offsets]
      if {abs($trial_error) < [lindex $best 0]} {
        set best [list [expr {abs($trial_error)}] size $trial]
      }
    }
    $last swapMaster [$db findMaster $master]
  }
  foreach trial $trims {
    set name trim_[llength $buffers]_[string map {\\ {} [ _ ] _ . _} $label]
    delay_ahead $input $name $trial
    estimate_parasitics -placement
    set trial_error [group_error $group $aims $offsets]
    delay_remove $input [$block findInst clkbuf_$name]
    if {abs($trial_error) < [lindex $best 0]} {
      set best [list [expr {abs($trial_error)}] add $trial]
    }
  }
  estimate_parasitics -placement
  lassign $best left choice trial
  switch -- $choice {
    size {
      [lindex $buffers end] swapMaster [$db findMaster $trial]
    }
    add {
      set name trim_[llength $buffers]_[string map {\\ {} [ _ ] _ . _} $label]
      delay_ahead $input $name $trial
      dict lappend delays $label [$block findInst clkbuf_$name]
    }
  }
  if {$choice ne "keep"} {
    incr trimmed
    estimate_parasitics -placement
  }
  puts [format "cts: trim %s from %+.1f ps to %+.1f ps (%s %s)" $label $error \
    [expr {$choice eq "keep" ? $error : [group_error $group $aims $offsets]}] $choice $trial]
}
puts "cts: $trimmed groups trimmed"
detailed_placement
estimate_parasitics -placement

# the distribution stays as built through every repair
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [concat [list $clock_net $centre_net $bus_net $bus_root] [dict values $column_nets] [dict values $engine_nets]] {
  $net setDoNotTouch 1
}

source $::env(FLOW_DIR)/common/scan_order.tcl
scan_order $reports/scan_order.rpt
detailed_placement

# constraints again, port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report $groups $views $reports/clock_tree.rpt
report_wns > $reports/cts_before_repair.rpt
report_tns >> $reports/cts_before_repair.rpt
report_worst_slack -min >> $reports/cts_before_repair.rpt

# setup at the slow corner, hold at both
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# delay cells serve hold alone, and stay out of every other repair
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $hold_cells]
# A delay cell that drives a long net can pass the slew limit, so design
# rules are repaired again, and hold once more for what that took.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement

estimate_parasitics -placement
report_wns > $reports/cts_after_repair.rpt
report_tns >> $reports/cts_after_repair.rpt
report_worst_slack -min >> $reports/cts_after_repair.rpt
report_design_area >> $reports/cts_after_repair.rpt

write_db $::env(OUTPUT_DB)
