# Chains were stitched by position before the tree stood. Once it stands, each
# run of scan flops between two other chain elements (a port, a partition pin)
# is put in order of its flops' clocks: the flops behind one clock gate
# together, and within them the flops of one leaf together. A link inside a
# leaf sees no skew, so only the links between groups can need hold buffers.
# The run keeps its flops, its first and last flop, and what lies beyond them.

proc scan_order_flop {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc scan_order_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# the clock gate above a leaf, or the root net of an ungated branch
proc scan_order_gate {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell getName]
    }
    if {![string match BUF* $master]} {
      return [$net getName]
    }
    set net [[$cell findITerm A] getNet]
  }
}

# the chain flop whose scan input the net reaches, through buffers and inverters
proc scan_order_next {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [scan_order_flop $inst]} {
      lappend found [list $inst $iterm]
    } elseif {$depth > 0 && [scan_order_buffer $inst]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        foreach entry [scan_order_next $output [expr {$depth - 1}]] {
          lappend found [list [lindex $entry 0] $iterm]
        }
      }
    }
  }
  return $found
}

# the chain flop that drives a scan input, through buffers and inverters
proc scan_order_previous {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[scan_order_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {![scan_order_buffer $inst]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# the pins that take a run's last output on to the next chain element, found
# through buffers and inverters: a partition's scan input, the buffer of a scan
# output port, or that port itself
proc scan_order_ends {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found $iterm
      }
      continue
    }
    if {$depth == 0 || ![scan_order_buffer $inst]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set ports [lmap bterm [$output getBTerms] {expr {[string match scan_out* [$bterm getName]] ? $bterm : [continue]}}]
    if {[llength $ports] > 0 && [llength [$output getITerms]] == 1} {
      lappend found $iterm
    } else {
      lappend found {*}[scan_order_ends $output [expr {$depth - 1}]]
    }
  }
  return $found
}

# whether a run's first scan input comes from a scan port or a partition's scan output
proc scan_order_from_chain_end {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [string match scan_out* [[$driver getMTerm] getName]]
    }
    if {![scan_order_buffer $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc scan_order_links {runs} {
  set counts [dict create leaf 0 gate 0 other 0]
  foreach run $runs {
    set previous {}
    foreach inst $run {
      set net [[$inst findITerm CLK] getNet]
      if {$previous ne {}} {
        set before [[$previous findITerm CLK] getNet]
        if {$before eq $net} {
          dict incr counts leaf
        } elseif {[scan_order_gate $before] eq [scan_order_gate $net]} {
          dict incr counts gate
        } else {
          dict incr counts other
        }
      }
      set previous $inst
    }
  }
  return $counts
}

proc scan_order_mean {indices} {
  return [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}]
}

# groups of a list in order of their members' mean position in it
proc scan_order_groups {members key} {
  set groups [dict create]
  set index 0
  foreach inst $members {
    dict lappend groups [{*}$key $inst] [list $index $inst]
    incr index
  }
  set ranked {}
  dict for {name entries} $groups {
    lappend ranked [list [scan_order_mean [lmap entry $entries {lindex $entry 0}]] $name]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $ranked] {
    lappend ordered [lmap entry [dict get $groups [lindex $item 1]] {lindex $entry 1}]
  }
  return $ordered
}

proc scan_order_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc scan_order_clock_gate {inst} {
  return [scan_order_gate [[$inst findITerm CLK] getNet]]
}

# runs: each starts at a chain flop whose scan input no chain flop drives
proc scan_order_runs {} {
  set block [ord::get_db_block]
  set runs {}
  set heads {}
  foreach inst [$block getInsts] {
    if {[scan_order_flop $inst] && [scan_order_previous [$inst findITerm SI]] eq {}} {
      lappend heads $inst
    }
  }
  foreach head $heads {
    if {![scan_order_from_chain_end [[$head findITerm SI] getNet]]} {
      error "scan order: [$head getName] starts a run, but its scan input comes from no port or partition"
    }
  }
  set seen [dict create]
  foreach head $heads {
    set run [list $head]
    dict set seen [$head getName] 1
    set inst $head
    while {1} {
      set next [scan_order_next [[$inst findITerm QN] getNet] 8]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        error "scan order: [$inst getName] reaches [llength $next] scan inputs"
      }
      set inst [lindex $next 0 0]
      if {[dict exists $seen [$inst getName]]} {
        error "scan order: [$inst getName] is reached twice"
      }
      dict set seen [$inst getName] 1
      lappend run $inst
    }
    lappend runs $run
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[scan_order_flop $inst]} {
      incr flops
    }
  }
  if {[dict size $seen] != $flops} {
    error "scan order: runs hold [dict size $seen] of $flops chain flops"
  }
  return $runs
}

# groups with the first end's group moved to the front and the last end's to
# the back
proc scan_order_toward {groups first last key} {
  set front {}
  set back {}
  set middle {}
  foreach group $groups {
    set name [{*}$key [lindex $group 0]]
    if {$name eq $first && [llength $front] == 0} {
      lappend front $group
    } elseif {$name eq $last && [llength $back] == 0} {
      lappend back $group
    } else {
      lappend middle $group
    }
  }
  return [concat $front $middle $back]
}

# A run keeps its first and last flops, which lie beside the chain's ports
# or the partitions' scan pins, and orders the flops between them.
proc scan_order_arrange {run} {
  if {[llength $run] < 3} {
    return $run
  }
  set head [lindex $run 0]
  set tail [lindex $run end]
  set gates [scan_order_groups [lrange $run 1 end-1] scan_order_clock_gate]
  set gates [scan_order_toward $gates [scan_order_clock_gate $head] [scan_order_clock_gate $tail] \
    scan_order_clock_gate]
  set order [list $head]
  foreach gate $gates {
    set leaves [scan_order_toward [scan_order_groups $gate scan_order_leaf] [scan_order_leaf $head] \
      [scan_order_leaf $tail] scan_order_leaf]
    foreach leaf $leaves {
      lappend order {*}$leaf
    }
  }
  lappend order $tail
  return $order
}

proc scan_order {report_path} {
  set block [ord::get_db_block]

  set runs [scan_order_runs]
  set flops 0
  foreach run $runs {
    incr flops [llength $run]
  }
  set before [scan_order_links $runs]

  # what follows each run: the pins that take its last output on
  foreach run $runs {
    set output [[[lindex $run end] findITerm QN] getNet]
    set ends [scan_order_ends $output 8]
    dict set tails [lindex $run 0] [list [lmap end $ends {expr {[string match *dbITerm* $end] ? $end : [continue]}}] \
      [lmap end $ends {expr {[string match *dbBTerm* $end] ? $end : [continue]}}]]
  }

  # new order, and the links made again
  set reordered {}
  foreach run $runs {
    set order [scan_order_arrange $run]
    lappend reordered $order
    if {$order eq $run} {
      continue
    }
    lassign [dict get $tails [lindex $run 0]] onward ports
    set net [[[lindex $run 0] findITerm SI] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $net} {
        $si disconnect
        $si connect $net
      }
      set net [[$inst findITerm QN] getNet]
    }
    foreach iterm $onward {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    foreach bterm $ports {
      if {[$bterm getNet] ne $net} {
        $bterm disconnect
        $bterm connect $net
      }
    }
  }

  # buffers left driving nothing
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![scan_order_buffer $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set again 1
      }
    }
  }

  foreach run $runs order $reordered {
    lassign [dict get $tails [lindex $run 0]] onward ports
    set ends [scan_order_ends [[[lindex $order end] findITerm QN] getNet] 8]
    if {[llength $ends] != [llength $onward] + [llength $ports]} {
      error "scan order: the run ending on [[lindex $order end] getName] reaches [llength $ends] chain ends"
    }
  }
  set after [scan_order_links $reordered]

  # the chains as they now stand must be the new order, run by run
  set traced [dict create]
  foreach run [scan_order_runs] {
    dict set traced [[lindex $run 0] getName] [lmap inst $run {$inst getName}]
  }
  foreach order $reordered {
    set names [lmap inst $order {$inst getName}]
    if {![dict exists $traced [lindex $names 0]] || [dict get $traced [lindex $names 0]] ne $names} {
      error "scan order: the run from [lindex $names 0] does not trace as ordered"
    }
  }
  set file [open $report_path w]
  puts $file "scan order: $flops chain flops in [llength $runs] runs"
  puts $file [format "links      %8s %8s" before after]
  foreach kind {leaf gate other} label {"same leaf" "same gate" "other gate"} {
    puts $file [format "%-10s %8d %8d" $label [dict get $before $kind] [dict get $after $kind]]
  }
  puts $file "buffers left driving nothing and removed: $removed"
  close $file
  puts "scan order: [llength $runs] runs, links $before before and $after after, $removed buffers removed"
}
