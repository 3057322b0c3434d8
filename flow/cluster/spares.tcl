source $::env(FLOW_DIR)/cluster/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# one group
set recipe $::env(SPARE_GROUP)
set group_area 0.0
set group_width 0.0
dict for {cell count} $recipe {
  set master [$db findMaster $cell]
  set group_area [expr {$group_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set group_width [expr {$group_width + $count * [microns [$master getWidth]]}]
}

# the top's own cell area and the flops that the groups must reach
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match SDFH* [$master getName]]} {
    set box [$inst getBBox]
    lappend flops [list [string map {\\ {}} [$inst getName]] [microns [$box xCenter]] [microns [$box yCenter]]]
  }
}
# the share is of the area after repair and the clock tree
set final_area [expr {$cell_area * $::env(SPARE_AREA_GROWTH)}]
set needed [expr {int(ceil($::env(SPARE_SHARE) * $final_area / $group_area))}]
puts [format "spares: group of %.2f um2, %.1f um2 of cells now, %.1f um2 expected, %d flops, %d groups for the share" \
  $group_area $cell_area $final_area [llength $flops] $needed]

# Flops are binned on a fine grid. A bin that holds flops is a candidate place for a
# group. A group covers the flops within reach, less half its own row length and a
# margin for the moves of legalization and repair.
set reach $::env(SPARE_REACH)
set cover [expr {$reach - $group_width / 2.0 - $::env(SPARE_MARGIN)}]
set bin 4.0
set bins [dict create]
foreach flop $flops {
  lassign $flop name x y
  dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] [list $x $y]
}
proc covered_by {x y} {
  upvar bins bins bin bin cover cover
  set found {}
  set span [expr {int(ceil($cover / $bin)) + 1}]
  set column [expr {int($x / $bin)}]
  set row [expr {int($y / $bin)}]
  for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
    for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
      if {![dict exists $bins [list $i $j]]} {
        continue
      }
      foreach point [dict get $bins [list $i $j]] {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $cover} {
          lappend found $point
        }
      }
    }
  }
  return $found
}

# the group for the sticky flag sits at the status register's stored bits
set sites {}
set sum_x 0.0
set sum_y 0.0
set status_flops 0
foreach flop $flops {
  lassign $flop name x y
  foreach register $::env(SPARE_BESIDE) {
    if {[string match $register* $name]} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr status_flops
    }
  }
}
if {$status_flops == 0} {
  error "no register matches $::env(SPARE_BESIDE)"
}
lappend sites [list status [expr {$sum_x / $status_flops}] [expr {$sum_y / $status_flops}]]
puts [format "spares: status register, %d flops, centre %.1f %.1f" $status_flops {*}[lrange [lindex $sites 0] 1 2]]

# a small group at the read data register, for the flag's read path
set sum_x 0.0
set sum_y 0.0
set read_flops 0
foreach flop $flops {
  lassign $flop name x y
  if {[string match $::env(SPARE_READ_BESIDE)* $name]} {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr read_flops
  }
}
if {$read_flops == 0} {
  error "no register matches $::env(SPARE_READ_BESIDE)"
}
lappend sites [list read [expr {$sum_x / $read_flops}] [expr {$sum_y / $read_flops}]]
puts [format "spares: read data, %d flops, centre %.1f %.1f" $read_flops {*}[lrange [lindex $sites 1] 1 2]]

# greedy cover: each new group goes where it reaches the most flops still without one
set open [dict create]
foreach flop $flops {
  dict set open [lrange $flop 1 2] 1
}
foreach point [covered_by {*}[lrange [lindex $sites 0] 1 2]] {
  dict unset open $point
}
set candidates {}
dict for {key points} $bins {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  lappend candidates [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set reached {}
foreach candidate $candidates {
  lappend reached [covered_by {*}$candidate]
}
while {[dict size $open] > 0} {
  set best -1
  set best_count 0
  set index 0
  foreach points $reached {
    set count 0
    foreach point $points {
      if {[dict exists $open $point]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
    incr index
  }
  lappend sites [list cover_[llength $sites] {*}[lindex $candidates $best]]
  foreach point [lindex $reached $best] {
    dict unset open $point
  }
}
puts "spares: [llength $sites] groups reach every flop"

# further groups for the area share go where flops are densest, away from the groups
while {[llength $sites] < $needed} {
  set best {}
  set best_score -1.0
  foreach candidate $candidates points $reached {
    lassign $candidate x y
    set nearest 1e9
    foreach site $sites {
      set nearest [expr {min($nearest, hypot([lindex $site 1] - $x, [lindex $site 2] - $y))}]
    }
    set score [expr {$nearest * [llength $points]}]
    if {$score > $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  lappend sites [list share_[llength $sites] {*}$best]
}

# build the groups, inputs tied low
set clock_net [[$block findBTerm clk] getNet]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set groups {}
set recipes [dict create status $::env(SPARE_STATUS_GROUP) read $::env(SPARE_READ_GROUP)]
set spare_area 0.0
foreach site $sites {
  lassign $site label x y
  set site_recipe [expr {[dict exists $recipes $label] ? [dict get $recipes $label] : $recipe}]
  set site_width 0.0
  dict for {cell count} $site_recipe {
    set master [$db findMaster $cell]
    set site_width [expr {$site_width + $count * [microns [$master getWidth]]}]
    set spare_area [expr {$spare_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set prefix spare_$label
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  dict for {cell count} $site_recipe {
    set master [$db findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [lindex [split $cell _] 0]]_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }

  # side by side in one row, centred on the site, legalized with the rest
  set cursor [expr {int(($x - $site_width / 2.0) * $dbu)}]
  set row_y [expr {int($y * $dbu)}]
  foreach inst $members {
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
  }

  # Gates and ties are dont_touch, flops are not: the tree builder stops at a
  # dont_touch flop, and the flops are to join the clock tree.
  foreach inst $members {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  lappend groups [list $label $x $y]
}
global_connect

# every flop within reach of a group
set farthest 0.0
foreach flop $flops {
  lassign $flop name fx fy
  set nearest 1e9
  foreach group $groups {
    lassign $group label x y
    set nearest [expr {min($nearest, hypot($fx - $x, $fy - $y))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
set report [open $::env(REPORT_DIR)/spares.rpt w]
foreach group $groups {
  puts $report [format "%-12s %8.2f %8.2f" {*}$group]
}
close $report
puts [format "spares: %d groups, %.2f%% of the expected cell area, farthest flop %.1f um from a group centre" \
  [llength $groups] [expr {100.0 * $spare_area / $final_area}] $farthest]
if {$farthest > $reach} {
  error [format "a flop lies %.1f um from the nearest spare group" $farthest]
}

write_db $::env(OUTPUT_DB)
