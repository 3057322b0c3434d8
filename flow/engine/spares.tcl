source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# one group
proc recipe_area {recipe} {
  set area 0.0
  dict for {cell count} $recipe {
    set master [[ord::get_db] findMaster $cell]
    set area [expr {$area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
set recipe $::env(SPARE_GROUP)
set group_area [recipe_area $recipe]

# logic area and the flops that the groups must reach
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  }
}

# grid of groups
# The grid is fine enough that every point of the core lies within reach of a node,
# and has enough nodes for the area share.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set reach $::env(SPARE_REACH)
set final_area [expr {$cell_area * $::env(SPARE_AREA_GROWTH)}]
set needed [expr {int(ceil($::env(SPARE_SHARE) * $final_area / $group_area))}]
set columns [expr {int(ceil($core_width / ($reach * sqrt(2))))}]
set rows [expr {int(ceil($core_height / ($reach * sqrt(2))))}]
while {$columns * $rows < $needed - [llength $::env(SPARE_SLOTS)]} {
  if {$core_width / $columns > $core_height / $rows} {
    incr columns
  } else {
    incr rows
  }
}
puts "spares: group of [format %.2f $group_area] um2, [format %.1f $cell_area] um2 of cells, $needed groups for the share"
puts "spares: grid of $columns x $rows, pitch [format %.1f [expr {$core_width / $columns}]] x [format %.1f [expr {$core_height / $rows}]] um"

set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lappend sites [list grid_${column}_$row \
      [expr {$core_left + ($column + 0.5) * $core_width / $columns}] \
      [expr {$core_bottom + ($row + 0.5) * $core_height / $rows}] $recipe]
  }
}

# one group beside each slot's execute stage
# These hold the 4-input gates of the all-ones compare: an AND of 32 bits from
# QN-only registers takes 8 NOR4 and 2 NAND4 a slot.
set slot_recipe $::env(SPARE_SLOT_GROUP)
set slot_index 0
foreach slot $::env(SPARE_SLOTS) {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $flops {
    set name [string map {\\ {}} [$inst getName]]
    foreach stage $::env(SPARE_SLOT_STAGES) {
      if {[string equal -length [string length $slot.$stage] $name $slot.$stage]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [microns [$box xCenter]]}]
        set sum_y [expr {$sum_y + [microns [$box yCenter]]}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no execute-stage registers under $slot"
  }
  lappend sites [list slot_$slot_index [expr {$sum_x / $count}] [expr {$sum_y / $count}] $slot_recipe]
  puts "spares: slot $slot, $count registers, centre [format %.1f [expr {$sum_x / $count}]] [format %.1f [expr {$sum_y / $count}]]"
  incr slot_index
}

# nodes over a macro move to its nearer side
set halo $::env(MACRO_HALO)
proc off_macros {x y halo} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[microns [$box xMin]] - $halo}]
    set right [expr {[microns [$box xMax]] + $halo}]
    set bottom [expr {[microns [$box yMin]] - $halo}]
    set top [expr {[microns [$box yMax]] + $halo}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set x [expr {($x - $left < $right - $x) ? $left - 1 : $right + 1}]
    }
  }
  return $x
}

# build the groups, inputs tied low
set clock_net [[$block findBTerm clk] getNet]
set tie_master [$db findMaster $::env(SPARE_TIE)]
set groups {}
set spare_area 0.0
foreach site $sites {
  lassign $site label x y group_recipe
  set spare_area [expr {$spare_area + [recipe_area $group_recipe]}]
  set x [off_macros $x $y $halo]
  set prefix spare_$label
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  dict for {cell count} $group_recipe {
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

  # side by side in one row, legalized with the rest
  set cursor [expr {int($x * $dbu)}]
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
foreach inst $flops {
  set box [$inst getBBox]
  set fx [microns [$box xCenter]]
  set fy [microns [$box yCenter]]
  set nearest 1e9
  foreach group $groups {
    lassign $group label x y
    set nearest [expr {min($nearest, hypot($fx - $x, $fy - $y))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
}
puts "spares: [llength $groups] groups, [format %.1f [expr {100.0 * $spare_area / $final_area}]]% of the expected cell area, farthest flop [format %.1f $farthest] um from a group"
if {$farthest > $reach} {
  error "a flop lies [format %.1f $farthest] um from the nearest spare group"
}

write_db $::env(OUTPUT_DB)
