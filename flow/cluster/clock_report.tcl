# Clock tree delay inside a block, as its liberty view gives it at a clock slew:
# kind max or min, looked up in the pin's clock_tree_path table.
proc liberty_insertion_delay {file pin kind slew} {
  global liberty_text
  if {![info exists liberty_text($file)]} {
    set channel [open $file]
    set liberty_text($file) [read $channel]
    close $channel
  }
  set text $liberty_text($file)
  if {![regexp -indices [string map [list PIN $pin] {pin\("?PIN"?\)}] $text where]} {
    error "no pin $pin in $file"
  }
  set body [string range $text [lindex $where 0] end]
  set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\((\w*)\)\s*\{([^\}]*)\}}]
  if {![regexp $pattern $body -> template table]} {
    puts "note: $file gives no $kind insertion delay for $pin, taken as 0"
    return 0.0
  }
  set values [regexp -all -inline {[-0-9.eE]+} [lindex [regexp -inline {values\(([^)]*)\)} $table] 1]]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {![regexp {index_1\(([^)]*)\)} $table -> index]} {
    regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\(([^)]*)\)}] $text -> index
  }
  set index [regexp -all -inline {[-0-9.eE]+} $index]
  for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
  set x0 [lindex $index [expr {$at - 1}]]
  set x1 [lindex $index $at]
  set y0 [lindex $values [expr {$at - 1}]]
  set y1 [lindex $values $at]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}]
}

# register clock pins below a clock net, through buffers, inverters and clock gates
proc tree_sinks {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend found $iterm
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found $iterm
      } else {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# late arrival at the slow corner and early arrival at the fast corner, ps
proc clock_arrival {iterm side} {
  set pin [get_pins [pin_name $iterm]]
  return [get_property $pin [expr {$side eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# every net of a clock tree below a net, the net included
proc tree_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

# the clock pins that a group of the tree times: registers below its net, or engine pins on it
proc group_pins {group} {
  lassign $group label clock kind input net
  if {$kind eq "engine"} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
    return $pins
  }
  return [tree_sinks $net]
}

proc group_arrival {group} {
  return [mean [lmap iterm [group_pins $group] {clock_arrival $iterm late}]]
}

# How far a group's registers lie behind its pins: nothing for the top's own,
# the view's insertion delay at the pins' clock slew for an engine's. Late is
# the slow view's longest, early the fast view's shortest.
proc group_offset {group views side} {
  lassign $group label clock kind
  if {$kind ne "engine"} {
    return 0.0
  }
  set property [expr {$side eq "late" ? "slew_max_rise" : "slew_min_rise"}]
  set slew [mean [lmap iterm [group_pins $group] {get_property [get_pins [pin_name $iterm]] $property}]]
  return [liberty_insertion_delay [dict get $views $side] clk [expr {$side eq "late" ? "max" : "min"}] $slew]
}

proc spread {values} {
  return [format "%7.1f %7.1f %7.1f" [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# insertion delays of the top's registers and the engine pins, by group of the tree
proc clock_report {groups views file} {
  set report [open $file w]
  puts $report "late arrival at the slow corner and early at the fast corner, min mean max, ps"
  puts $report [format "%-44s %-5s %5s %23s %23s" group clock pins late early]
  set late [dict create clk {} hclk {} engine {} inside {}]
  set early [dict create clk {} hclk {} engine {} inside {}]
  foreach group $groups {
    lassign $group label clock kind
    set pins [group_pins $group]
    set group_late [lmap iterm $pins {clock_arrival $iterm late}]
    set group_early [lmap iterm $pins {clock_arrival $iterm early}]
    puts $report [format "%-44s %-5s %5d %s %s" $label $clock [llength $pins] [spread $group_late] [spread $group_early]]
    set key [expr {$kind eq "engine" ? "engine" : $clock}]
    dict lappend late $key {*}$group_late
    dict lappend early $key {*}$group_early
    if {$kind eq "engine"} {
      set offset [group_offset $group $views late]
      dict lappend late inside {*}[lmap time $group_late {expr {$time + $offset}}]
      set offset [group_offset $group $views early]
      dict lappend early inside {*}[lmap time $group_early {expr {$time + $offset}}]
    }
  }
  puts $report ""
  foreach key {clk hclk engine inside} name {"top registers on clk" "top registers on hclk" "engine clock pins" \
    "engine registers"} {
    set group_late [dict get $late $key]
    set group_early [dict get $early $key]
    puts $report [format "%-22s late %s (spread %.1f), early %s (spread %.1f)" $name [spread $group_late] \
      [expr {[tcl::mathfunc::max {*}$group_late] - [tcl::mathfunc::min {*}$group_late]}] [spread $group_early] \
      [expr {[tcl::mathfunc::max {*}$group_early] - [tcl::mathfunc::min {*}$group_early]}]]
  }
  puts $report [format "engine registers against the top's: late %+.1f ps, early %+.1f ps (insertion inside by the views)" \
    [expr {[mean [dict get $late inside]] - [mean [dict get $late clk]]}] \
    [expr {[mean [dict get $early inside]] - [mean [dict get $early clk]]}]]
  close $report
  report_clock_skew >> $file
  report_clock_skew -hold >> $file
  report_clock_skew -include_internal_latency >> $file
  report_clock_skew -hold -include_internal_latency >> $file
}
