source $::env(FLOW_DIR)/cluster/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {engine_width column_pitch} {
  set $name [[odb::dbDoubleProperty_find $block $name] getValue]
}
set engine_chains $::env(ENGINE_CHAINS)
set columns [expr {[llength [get_cells -filter "ref_name == $engine_master"]] / 2}]
set core_chains [expr {2 * $engine_chains}]

# clock of a register, traced back through clock gates and buffers to a port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    switch -glob -- [[$cell getMaster] getName] {
      ICG* {set net [[$cell findITerm CLK] getNet]}
      BUF* {set net [[$cell findITerm A] getNet]}
      default {break}
    }
  }
  return {}
}

# the top's own scan flops by clock, spares left out
set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}] \
    [[[$inst findITerm CLK] getNet] getName]]
  switch -- [clock_port $inst] {
    clk {lappend core_flops $entry}
    hclk {lappend bus_flops $entry}
    default {error "[$inst getName] has no clock from clk or hclk"}
  }
}
puts "scan: [llength $core_flops] flops on clk, [llength $bus_flops] on hclk"

# Each clk chain runs through chain j of the four engines of one row, west to east.
# The top's flops are split into bands, one a column, and a tail band under the
# central channel. A chain takes its share of each band just before that column's
# engine, from the half of the spine beside its row, and ends on its share of the
# tail, so that its last flop lies near the scan pins.
set centre [expr {($columns / 2) * $column_pitch - ($column_pitch - $engine_width) / 2.0}]
set tail_half [expr {$::env(SCAN_TAIL_WIDTH) / 2.0}]
set bands [dict create]
foreach entry $core_flops {
  set x [lindex $entry 1]
  if {abs($x - $centre) < $tail_half} {
    dict lappend bands tail $entry
    continue
  }
  set column [expr {int(($x + ($column_pitch - $engine_width) / 2.0) / $column_pitch)}]
  dict lappend bands [expr {min(max($column, 0), $columns - 1)}] $entry
}
# flops behind one clock gate in a row
# Links between the branches of two gates meet the branches' skew and derate in
# shift and need hold buffers, so a segment takes the flops of each gate
# together, gates in order of their mean position.
proc by_clock_net {members index order} {
  set groups [dict create]
  foreach entry $members {
    dict lappend groups [lindex $entry 3] $entry
  }
  set ranked {}
  dict for {net group} $groups {
    set sum 0.0
    foreach entry $group {
      set sum [expr {$sum + [lindex $entry $index]}]
    }
    lappend ranked [list [expr {$sum / [llength $group]}] $net]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $order $ranked] {
    lappend ordered {*}[lsort -real -index $index $order [dict get $groups [lindex $item 1]]]
  }
  return $ordered
}

set segments [dict create]
dict for {band members} $bands {
  set members [lsort -real -index 2 -decreasing $members]
  set half [expr {[llength $members] / 2}]
  foreach row {0 1} part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
    set part [lsort -real -index 1 $part]
    for {set chain 0} {$chain < $engine_chains} {incr chain} {
      set first [expr {$chain * [llength $part] / $engine_chains}]
      set last [expr {($chain + 1) * [llength $part] / $engine_chains - 1}]
      set order [expr {$row == 0 ? "-decreasing" : "-increasing"}]
      dict set segments [expr {$row * $engine_chains + $chain}] $band \
        [by_clock_net [lrange $part $first $last] 2 $order]
    }
  }
}

# A chain may start on its own flops nearest its scan pin, which in mission mode
# takes 60% of the period. Flops behind a clock gate are passed over: their clock
# moves against the mean arrival from corner to corner, early at SS and late at
# FF, which costs the pin setup at one and hold at the other. Synchronizers keep
# their places in the chains.
proc gated {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}
set head_flops $::env(SCAN_HEAD_FLOPS)
set heads [dict create]
if {$head_flops > 0} {
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set box [[$block findBTerm scan_in\[$chain\]] getBBox]
    set pin_x [expr {double([$box xCenter]) / $dbu}]
    set pin_y [expr {double([$box yCenter]) / $dbu}]
    set ranked {}
    dict for {band members} [dict get $segments $chain] {
      foreach entry $members {
        if {![gated [lindex $entry 0]] && ![string match u_sync_* [[lindex $entry 0] getName]]} {
          lappend ranked [list [expr {abs([lindex $entry 1] - $pin_x) + abs([lindex $entry 2] - $pin_y)}] $band $entry]
        }
      }
    }
    if {[llength $ranked] < $head_flops} {
      error "scan: chain $chain has [llength $ranked] flops outside clock gates and synchronizers"
    }
    set head {}
    foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$head_flops - 1}]] {
      lassign $item distance band entry
      lappend head $entry
      dict set segments $chain $band [lsearch -all -inline -not -exact [dict get $segments $chain $band] $entry]
      puts [format "scan: chain %d starts on %s, %.1f um from its pin" $chain [[lindex $entry 0] getName] $distance]
    }
    dict set heads $chain $head
  }
}

# chain nets
proc driven_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

proc into {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# the chain's end replaces the constant that the rtl put on the port
proc end_chain {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      break
    }
    set input [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $input
    if {$old ne "NULL" && [llength [$old getITerms]] > 0} {
      break
    }
  }
  $bterm connect $net
}

set lengths {}
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set row [expr {$chain / $engine_chains}]
  set engine_chain [expr {$chain % $engine_chains}]
  set net [port_net scan_in\[$chain\]]
  set length 0
  set path {}
  if {[dict exists $heads $chain]} {
    foreach entry [dict get $heads $chain] {
      set inst [lindex $entry 0]
      into [$inst findITerm SI] $net
      set net [driven_net [$inst findITerm QN] [$inst getName]_scan]
      incr length
    }
  }
  foreach band [concat [lsort -integer [lsearch -all -inline -not [dict keys $bands] tail]] tail] {
    if {[dict exists $segments $chain $band]} {
      foreach entry [dict get $segments $chain $band] {
        set inst [lindex $entry 0]
        into [$inst findITerm SI] $net
        set net [driven_net [$inst findITerm QN] [$inst getName]_scan]
        incr length
      }
    }
    if {$band eq "tail"} {
      break
    }
    set engine [$block findInst u_engine_[expr {2 * $band + $row}]]
    into [$engine findITerm scan_in\[$engine_chain\]] $net
    set net [driven_net [$engine findITerm scan_out\[$engine_chain\]] [$engine getName]_scan_out\[$engine_chain\]]
    lappend path "[$engine getName] chain $engine_chain"
  }
  end_chain scan_out\[$chain\] $net
  lappend lengths $length
  puts $report "chain $chain on clk: $length top flops, through [join $path {, }]"
}

# hclk chain, west to east, never ending on a synchronizer
set chain $core_chains
set ordered [by_clock_net $bus_flops 1 -increasing]
set last [lindex $ordered end]
if {[string match u_sync_* [[lindex $last 0] getName]]} {
  foreach entry [lreverse $ordered] {
    if {![string match u_sync_* [[lindex $entry 0] getName]]} {
      set ordered [concat [lsearch -all -inline -not -exact $ordered $entry] [list $entry]]
      break
    }
  }
}
set net [port_net scan_in\[$chain\]]
foreach entry $ordered {
  set inst [lindex $entry 0]
  into [$inst findITerm SI] $net
  set net [driven_net [$inst findITerm QN] [$inst getName]_scan]
}
end_chain scan_out\[$chain\] $net
puts $report "chain $chain on hclk: [llength $ordered] top flops"
close $report

puts "scan: $core_chains chains on clk with [join $lengths { }] top flops each, chain $chain on hclk with [llength $ordered]"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 2 * $columns} {
  error "clk chains differ by [expr {$longest - $shortest}] top flops"
}

# ties that the chains left without a load go
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan: $removed ties without a load removed"

# no flop or engine chain left on a constant
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} {
    set pins [list [$inst findITerm SI]]
  } elseif {$master eq $engine_master} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
  } else {
    continue
  }
  foreach iterm $pins {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {GROUND POWER}} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no chain"
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on a tie"
    }
  }
}

write_db $::env(OUTPUT_DB)
