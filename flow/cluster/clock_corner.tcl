source $::env(FLOW_DIR)/cluster/corners.tcl
source $::env(FLOW_DIR)/cluster/clock_report.tcl

set block [ord::get_db_block]
set corner [lindex $timing_corners 0]
read_spef -corner $corner [file rootname $::env(INPUT_DB)].spef
set_propagated_clock [all_clocks]

# Insertion delays as the chip balances them, without the on-chip variation
# derate, as in the timing views.
foreach kind {-cell_delay -cell_check -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
set view $engine_views/${engine_master}_[dict get $corner_files $corner].lib

proc spread_line {label values} {
  return [format "%-30s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] [tcl::mathfunc::min {*}$values] \
    [mean $values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

set report [open $::env(CLOCK_CORNER_REPORT) w]
puts $report "clock insertion delay at $corner from the clock pin, no derate, ps"
puts $report [format "%-30s %6s %8s %8s %8s %8s" sinks pins min mean max spread]

# top registers, engine clock pins, and the engines' registers behind them by the view
foreach clock {clk hclk} {
  set registers_late {}
  set registers_early {}
  set engines_late {}
  set engines_early {}
  set inside_late {}
  set inside_early {}
  foreach iterm [tree_sinks [[$block findBTerm $clock] getNet]] {
    set pin [get_pins [pin_name $iterm]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend engines_late $late
      lappend engines_early $early
      lappend inside_late [expr {$late + [liberty_insertion_delay $view clk max [get_property $pin slew_max_rise]]}]
      lappend inside_early [expr {$early + [liberty_insertion_delay $view clk min [get_property $pin slew_min_rise]]}]
    } else {
      lappend registers_late $late
      lappend registers_early $early
    }
  }
  puts $report [spread_line "$clock top registers, late" $registers_late]
  puts $report [spread_line "$clock top registers, early" $registers_early]
  if {[llength $engines_late] > 0} {
    puts $report [spread_line "$clock engine pins, late" $engines_late]
    puts $report [spread_line "$clock engine pins, early" $engines_early]
    puts $report [spread_line "$clock engine registers, late" $inside_late]
    puts $report [spread_line "$clock engine registers, early" $inside_early]
    set every [concat $registers_late $inside_late]
    puts $report [spread_line "$clock every register, late" $every]
  }
}

# Slew at every input of the clock network: buffers, clock gates, registers and
# engine pins. The trunk and the spine's buffers are held to the registers' limit.
set worst 0.0
set worst_pin ""
foreach clock {clk hclk} {
  foreach net [tree_nets [[$block findBTerm $clock] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [get_pins [pin_name $iterm]]
      set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [pin_name $iterm]
      }
    }
  }
}
puts $report ""
puts $report [format "worst slew at a clock network input %.1f ps (%s), limit %s ps" $worst $worst_pin \
  $::env(CLOCK_TREE_SLEW_LIMIT)]
close $report

if {$corner eq $::env(CLOCK_TREE_SLEW_CORNER) && $worst > $::env(CLOCK_TREE_SLEW_LIMIT)} {
  error [format "clock network slew %.1f ps at %s over the limit of %s ps at %s" $worst $worst_pin \
    $::env(CLOCK_TREE_SLEW_LIMIT) $corner]
}
