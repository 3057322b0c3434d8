source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# timing at the slow corner with on-chip variation
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/hold_paths.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $reports/constraints.rpt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# the late change's path, extracted field through the compare to the pointer
set late_ends [find_timing_paths -path_delay max -from [get_cells $::env(LATE_CHANGE_FROM)] \
  -to [get_pins $::env(LATE_CHANGE_TO)] -group_path_count 1]
set late_slack [get_property [lindex $late_ends 0] slack]

# worst paths grouped by the registers at either end
# Bit indexes and cell suffixes are dropped from the names, so a path group is one
# bus to another.
proc register_of {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z0-9]+$} $name {} name
  regsub -all {\$_[A-Z0-9_]+_} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}
set ends [find_timing_paths -path_delay max -group_path_count $::env(REPORT_PATHS) \
  -endpoint_path_count 1 -sort_by_slack]
set groups [dict create]
foreach path $ends {
  set key [list [register_of [get_property $path startpoint]] [register_of [get_property $path endpoint]]]
  if {![dict exists $groups $key]} {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend cells [get_property [get_cells -of_objects $pin] ref_name]
      }
    }
    dict set groups $key [dict create count 0 slack [get_property $path slack] cells $cells]
  }
  dict with groups $key {
    incr count
  }
}
set file [open $reports/worst_paths.rpt w]
puts $file "[llength $ends] worst endpoints at the slow corner, grouped by start and end register"
puts $file ""
dict for {key group} $groups {
  lassign $key start end
  puts $file [format "%8.1f ps  %3d ends  %s -> %s" [dict get $group slack] [dict get $group count] $start $end]
  puts $file "             [llength [dict get $group cells]] cells: [join [dict get $group cells] { }]"
}
close $file

# utilization, taps and macros counted
proc area_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set areas [dict create logic 0.0 flops 0.0 taps 0.0 macros 0.0 spares 0.0 buffers 0.0]
set counts [dict create cells 0 flops 0 buffers 0 spares 0 RVT 0 LVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [area_of $master]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    dict set areas spares [expr {[dict get $areas spares] + $area}]
    dict incr counts spares
    continue
  }
  dict incr counts cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts [dict get {R RVT L LVT SL SLVT} $flavour]
  }
  if {[string match SDF* $name]} {
    dict incr counts flops
    dict set areas flops [expr {[dict get $areas flops] + $area}]
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
    dict set areas buffers [expr {[dict get $areas buffers] + $area}]
  } else {
    dict set areas logic [expr {[dict get $areas logic] + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
dict for {kind area} $areas {
  set used [expr {$used + $area}]
}
set utilization [expr {$used / $core_area}]
set slvt_share [expr {double([dict get $counts SLVT]) / [dict get $counts cells]}]

set file [open $reports/utilization.rpt w]
puts $file [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
dict for {kind area} $areas {
  puts $file [format "%-8s %9.1f um2  %5.1f%%" $kind $area [expr {100 * $area / $core_area}]]
}
puts $file [format "%-8s %9.1f um2  %5.1f%%" total $used [expr {100 * $utilization}]]
close $file

set file [open $reports/cells.rpt w]
dict for {kind count} $counts {
  puts $file [format "%-8s %7d" $kind $count]
}
foreach vt $vt_flavours {
  puts $file [format "%-8s %6.1f%%" $vt [expr {100.0 * [dict get $counts $vt] / [dict get $counts cells]}]]
}
close $file

# reach of the spare groups
set centres [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_tie$} [$inst getName] -> label]} {
    set box [$inst getBBox]
    dict set centres $label [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
}
set farthest 0.0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu)}]
    set nearest 1e9
    dict for {label centre} $centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}

set file [open $reports/summary.rpt w]
puts $file [format "setup wns %.1f ps, tns %.1f ps (slow corner, ideal clocks, placement wires)" $setup_wns $setup_tns]
puts $file [format "hold wns %.1f ps, tns %.1f ps (ideal clocks)" $hold_wns $hold_tns]
puts $file [format "late-change path slack %.1f ps (to keep %s ps)" $late_slack $::env(LATE_CHANGE_SLACK)]
puts $file [format "utilization %.1f%% (cells, taps, spares and macros over the core)" [expr {100 * $utilization}]]
puts $file [format "spare groups %d, %.1f%% of cell area, farthest flop %.1f um from a group" [dict size $centres] \
  [expr {100 * [dict get $areas spares] / ([dict get $areas logic] + [dict get $areas flops] + [dict get $areas buffers])}] $farthest]
puts $file [format "cells %d, flops %d, SLVT %.1f%% (limit %.0f%%)" [dict get $counts cells] [dict get $counts flops] \
  [expr {100 * $slvt_share}] [expr {100 * $::env(SLVT_LIMIT)}]]
close $file

if {$slvt_share > $::env(SLVT_LIMIT)} {
  error "SLVT share [format %.1f%% [expr {100 * $slvt_share}]] is over its limit"
}
