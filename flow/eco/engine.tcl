source $::env(FLOW_DIR)/common/corners.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set_propagated_clock [all_clocks]
set timing_file $reports/final_timing.rpt
file delete $timing_file

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# registers of one bus, by bit
proc bus_registers {prefix} {
  set found [dict create]
  set pattern "^[string map {[ \\[ ] \\] . \\.} $prefix]\\\[(\\d+)\\\]"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain_name $inst] -> bit]} {
      dict set found $bit $inst
    }
  }
  if {[dict size $found] == 0} {
    error "no registers named $prefix"
  }
  return $found
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# slack of the compare path of each slot, in ps
proc report_compare_paths {title} {
  set file [open $::timing_file a]
  puts $file $title
  foreach slot $::env(SPARE_SLOTS) {
    set prefix [string map {[ ? ] ?} $slot]
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1 \
      -from [get_cells $prefix.extract_field*] -to [get_pins $prefix.execute_pointer*/D]]
    set slack [get_property [lindex $ends 0] slack]
    dict set ::compare_slack $slot $slack
    puts $file [format "  %-16s extract_field to execute_pointer, slow, slack %7.1f" $slot $slack]
  }
  close $file
}

# base timing on the signed-off parasitics
foreach corner $timing_corners {
  read_spef -corner $corner $::env(BASE_SPEF)
}
report_corner_slack $timing_file "base, extracted (ps)"
report_compare_paths "base, extracted (ps)"

# wires before the change
set before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set before [$net getName] [list [$wire length] [$wire count]]
  }
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set changed [dict create]
set used [dict create]
set gates 0

proc distance {inst x y} {
  lassign [centre [list $inst]] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc pin_slack {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] slack_max]
}

proc driver_slack {net} {
  return [pin_slack [driver_of $net]]
}

# worst setup slack at every output of the cells that a net drives, registers aside
proc quiet {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [pin_slack $output] < $::env(ECO_TAP_SLACK)} {
        return 0
      }
    }
  }
  return 1
}

# nearest free spare of a kind among the given cells
proc take_spare {spares master near} {
  lassign [centre $near] x y
  set best {}
  foreach inst $spares {
    if {[[$inst getMaster] getName] ne $master || [dict exists $::used [$inst getName]]} {
      continue
    }
    set gap [distance $inst $x $y]
    if {$best eq {} || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq {}} {
    error "no free $master left"
  }
  dict set ::used [$best getName] 1
  incr ::gates
  $best setDoNotTouch false
  return $best
}

# The spare tie nets are dont_touch, so their flag is lifted around each change.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch false
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch false
  $iterm connect $net
  $net setDoNotTouch $held
  dict set ::changed [$net getName] $net
  puts [format "connect %-28s %-4s %s" [$inst getName] $pin [$net getName]]
}

# a spare as a gate: inputs in pin order, pins left over stay on the tie net
proc spare_gate {spares master near inputs output} {
  set inst [take_spare $spares $master $near]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  foreach pin [lsort $pins] net [lrange $inputs 0 [llength $pins]-1] {
    if {$net ne {}} {
      connect $inst $pin $net
    }
  }
  set net [odb::dbNet_create [ord::get_db_block] $output]
  connect $inst Y $net
  $inst setDoNotTouch true
  return [list $net $inst]
}

# A NAND with a pin on the tie would be held high, so short groups repeat their last input.
proc fill_inputs {nets count} {
  while {[llength $nets] < $count} {
    lappend nets [lindex $nets end]
  }
  return $nets
}

# taps into groups of at most four, each the most critical tap left and its nearest
# neighbours, so that critical groups take the nearest spares
proc quads {taps} {
  set groups {}
  set count [expr {([llength $taps] + 3) / 4}]
  for {set index 0} {$index < $count} {incr index} {
    set size [expr {([llength $taps] + $count - $index - 1) / ($count - $index)}]
    set seed [lindex [lsort -real -index 3 $taps] 0]
    lassign [centre [list [lindex $seed 1]]] x y
    set ordered [lmap pair [lsort -real -index 0 [lmap tap $taps {
      list [distance [lindex $tap 1] $x $y] $tap
    }]] {lindex $pair 1}]
    lappend groups [lrange $ordered 0 $size-1]
    set taps [lrange $ordered $size end]
  }
  return $groups
}

# cost of a tap to the endpoints that its net reaches, in ps
proc tap_cost {bit} {
  foreach entry $::env(ECO_TAP_COST) {
    lassign [split $entry :] bits cost
    lassign [split $bits -] low high
    if {$high eq {}} {
      set high $low
    }
    if {$bit >= $low && $bit <= $high} {
      return $cost
    }
  }
  error "no tap cost for field bit $bit"
}

proc pin_name {iterm} {
  return [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Before any change: every tap with its net's slack, the bits that have no true
# copy, and each adder endpoint with the summed cost of the taps that reach it.
set tap_report {}
set predicted [dict create]
proc report_taps {slot inverted true} {
  set lines {}
  set bare {}
  dict for {bit register} [bus_registers $slot.extract_field] {
    set copies 0
    foreach iterm [[[$register findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        incr copies
      }
    }
    if {$copies == 0} {
      lappend bare $bit
    }
  }
  lappend lines "$slot: [llength $true] true copies, [llength $inverted] bits on QN;\
    field bits without a true copy: [expr {$bare eq {} ? "none" : [join $bare {, }]}]"
  set reached [dict create]
  foreach tap [lsort -integer -index 4 [concat $inverted $true]] {
    lassign $tap net inst kind slack bit
    set cost [tap_cost $bit]
    lappend lines [format "  bit %2d  %-4s %-28s net slack %7.1f ps  %-8s cost %5.1f ps" $bit \
      [expr {$kind eq "inverted" ? "QN" : "copy"}] [$net getName] $slack \
      [expr {[quiet $net] ? "quiet" : "critical"}] $cost]
    foreach end [get_fanout -from [get_pins [pin_name [driver_of $net]]] -endpoints_only -flat] {
      set name [get_full_name $end]
      if {[string first "$slot.execute_result" $name] == 0 && [string match */D $name]} {
        dict set reached $name $bit $cost
      }
    }
  }
  set ends {}
  dict for {name costs} $reached {
    set sum [tcl::mathop::+ 0.0 {*}[dict values $costs]]
    set slack [get_property [get_pins $name] slack_max]
    lappend ends [list $name $slack $sum [expr {$slack - $sum}] [llength [dict keys $costs]]]
    dict set ::predicted $name [list $slack [expr {$slack - $sum}]]
  }
  lappend lines "  adder endpoint                                  slack      taps  summed cost  predicted"
  foreach end [lsort -real -index 3 $ends] {
    lappend lines [format "  %-44s %7.1f ps  %4d  %7.1f ps  %8.1f ps" [string map {\\ {}} [lindex $end 0]] \
      [lindex $end 1] [lindex $end 4] [lindex $end 2] [lindex $end 3]]
  }
  lappend ::tap_report {*}$lines
}

# trace both slots on the base timing before any change
set slot_index 0
set plans {}
foreach slot $::env(SPARE_SLOTS) {

  # pointer select, the one net that every bit's multiplexer reads
  set common {}
  dict for {bit register} [bus_registers $slot.execute_pointer] {
    set mux [[driver_of [[$register findITerm D] getNet]] getInst]
    set names [lmap net [input_nets $mux] {$net getName}]
    if {$bit == 0} {
      set common $names
    }
    set common [lmap name $common {
      if {$name ni $names} continue
      set name
    }]
  }
  # a multiplexer may read the select in both polarities
  set gates_found {}
  foreach name [lsort -unique $common] {
    set select [$block findNet $name]

    # back through inverters and buffers to the gate that makes it
    set gate [[driver_of $select] getInst]
    while {[llength [input_nets $gate]] == 1} {
      set gate [[driver_of [lindex [input_nets $gate] 0]] getInst]
    }
    lappend gates_found [$gate getName]
  }
  if {[llength [lsort -unique $gates_found]] != 1} {
    error "$slot: the pointer multiplexers share [llength $common] nets, made by [lsort -unique $gates_found]"
  }
  set select [$block findNet [lindex $common 0]]

  # the operation decode among the gate's inputs
  set operation_nets [lmap {bit register} [bus_registers $slot.extract_operation] {
    [[$register findITerm QN] getNet] getName
  }]
  set operation {}
  foreach net [input_nets $gate] {
    set decoder [[driver_of $net] getInst]
    if {[lsort [lmap input [input_nets $decoder] {$input getName}]] eq [lsort $operation_nets]} {
      set operation $net
      set decoder_master [[$decoder getMaster] getName]
    }
  }
  # or the gate is an AND that reads the operation registers themselves, and one
  # of them stands for the decode
  set inputs [lmap net [input_nets $gate] {$net getName}]
  if {$operation eq {} && [string match AND* [[$gate getMaster] getName]]
      && [llength [lmap name $operation_nets {if {$name ni $inputs} continue; set name}]] == [llength $operation_nets]} {
    set operation [$block findNet [lindex $operation_nets 0]]
    set decoder_master AND2
  }
  if {$operation eq {}} {
    error "$slot: no input of [$gate getName] is decoded from the operation alone"
  }
  set operation_pins {}
  foreach iterm [$operation getITerms] {
    if {[$iterm getInst] eq $gate} {
      lappend operation_pins [[$iterm getMTerm] getName]
    }
  }
  puts "$slot: select [$select getName] from [$gate getName] ([[$gate getMaster] getName]),\
    operation [$operation getName] from $decoder_master on $operation_pins"

  # Each field bit is taken where the added load slows no critical path: on the
  # register's QN, or else on an inverted copy. The adder's carry chain reads most
  # QN nets and carries their slew to its end, and the register is the weakest
  # driver there, so the most critical of the other bits also move to a copy while
  # the true side has room (four NAND4 under one NOR4).
  set inverted {}
  set true {}
  set critical {}
  dict for {bit register} [bus_registers $slot.extract_field] {
    set qn [[$register findITerm QN] getNet]
    set tap [list $qn $register inverted [driver_slack $qn] $bit]
    set copies {}
    if {![quiet $qn]} {
      foreach iterm [$qn getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
          set copy [[$inst findITerm Y] getNet]
          lappend copies [list $copy $inst true [driver_slack $copy] $bit]
        }
      }
    }
    foreach copy $copies {
      if {[quiet [lindex $copy 0]]} {
        set tap $copy
        break
      }
    }
    if {[lindex $tap 2] eq "true" && [llength $true] < $::env(ECO_TRUE_COPIES)} {
      lappend true $tap
    } elseif {[lindex $tap 2] eq "true"} {
      lappend inverted [list $qn $register inverted [driver_slack $qn] $bit]
    } elseif {$copies ne {}} {
      lappend critical [list $tap [lindex $copies 0]]
    } else {
      lappend inverted $tap
    }
  }
  foreach pair [lsort -real -index {0 3} $critical] {
    lassign $pair tap copy
    if {[llength $true] < $::env(ECO_TRUE_COPIES)} {
      lappend true $copy
    } else {
      lappend inverted $tap
    }
  }
  foreach tap [lsort -integer -index 4 [concat $inverted $true]] {
    puts [format "%s: field bit %2d from %s (%s, slack %.1f ps)" $slot [lindex $tap 4] [[lindex $tap 0] getName] \
      [lindex $tap 2] [lindex $tap 3]]
  }

  # spares from the slot's own group and the grid groups
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_slot_${slot_index}_* [$inst getName]] || [string match spare_grid_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  report_taps $slot $inverted $true
  lappend plans [list $slot eco_slot_$slot_index $gate $operation $operation_pins $decoder_master $inverted $true $spares]
  incr slot_index
}

set slot_gates [dict create]
foreach plan $plans {
  lassign $plan slot label gate operation operation_pins decoder_master inverted true spares

  # A true copy whose slack does not cover its tap's cost and the reserve keeps
  # only its critical loads. A spare pair next to it, a NOR2 with one input on
  # the tie as an inverter and an INVx2 after it, takes the tap and the copy's
  # quiet loads, so that the copy drives one gate input in their place.
  set kept {}
  foreach tap $true {
    lassign $tap net inst kind slack bit
    if {$slack >= [tap_cost $bit] + $::env(ECO_TAP_RESERVE)} {
      lappend kept $tap
      continue
    }
    set moved {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set calm 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [pin_slack $output] < $::env(ECO_TAP_SLACK)} {
          set calm 0
        }
      }
      if {$calm} {
        lappend moved $iterm
      }
    }
    set inverted_copy [spare_gate $spares NOR2x1_ASAP7_75t_R [list $inst] [list $net] ${label}_field_${bit}_inverted]
    set loads [lmap iterm $moved {$iterm getInst}]
    set shield [spare_gate $spares INVx2_ASAP7_75t_R [concat [list [lindex $inverted_copy 1]] $loads] \
      [list [lindex $inverted_copy 0]] ${label}_field_${bit}_copy]
    foreach iterm $moved {
      connect [$iterm getInst] [[$iterm getMTerm] getName] [lindex $shield 0]
    }
    lappend kept [list [lindex $shield 0] [lindex $shield 1] true $slack $bit]
    lappend ::tap_report [format "%s: field bit %d, copy %s at %.1f ps under cost %.1f ps and reserve %s ps: tapped through %s and %s, which also take %d quiet loads (%s)" \
      $slot $bit [$net getName] $slack [tap_cost $bit] $::env(ECO_TAP_RESERVE) [[lindex $inverted_copy 1] getName] \
      [[lindex $shield 1] getName] [llength $moved] [join [lmap iterm $moved {pin_name $iterm}] {, }]]
  }
  set true $kept

  # all ones: NOR4 of four QN nets, NAND4 of four true copies
  set index 0
  set ones {}
  set not_ones {}
  foreach quad [quads $inverted] {
    lappend ones [spare_gate $spares NOR4xp75_ASAP7_75t_R [lmap tap $quad {lindex $tap 1}] \
      [lmap tap $quad {lindex $tap 0}] ${label}_ones_[incr index]]
  }
  foreach quad [quads $true] {
    lappend not_ones [spare_gate $spares NAND4xp75_ASAP7_75t_R [lmap tap $quad {lindex $tap 1}] \
      [fill_inputs [lmap tap $quad {lindex $tap 0}] 4] ${label}_not_ones_[incr index]]
  }
  if {[llength $not_ones] > 4} {
    error "$slot: [llength $not_ones] groups of true copies, more than one NOR4 takes"
  }
  if {$not_ones ne {}} {
    lappend ones [spare_gate $spares NOR4xp75_ASAP7_75t_R [lmap pair $not_ones {lindex $pair 1}] \
      [lmap pair $not_ones {lindex $pair 0}] ${label}_ones_[incr index]]
  }
  if {[llength $ones] > 8} {
    error "$slot: [llength $ones] partial terms, more than two NAND4 take"
  }
  set count [expr {([llength $ones] + 3) / 4}]
  set size [expr {([llength $ones] + $count - 1) / $count}]
  set not_ones {}
  for {set start 0} {$start < [llength $ones]} {incr start $size} {
    set part [lrange $ones $start [expr {$start + $size - 1}]]
    set master [expr {[llength $part] <= 2 ? "NAND2x1_ASAP7_75t_R" : "NAND4xp75_ASAP7_75t_R"}]
    set pins [expr {[llength $part] <= 2 ? 2 : 4}]
    lappend not_ones [spare_gate $spares $master [lmap pair $part {lindex $pair 1}] \
      [fill_inputs [lmap pair $part {lindex $pair 0}] $pins] ${label}_not_ones_[incr index]]
  }
  set not_ones [fill_inputs $not_ones 2]
  lassign [lmap pair $not_ones {lindex $pair 0}] first second
  set near [concat [lmap pair $not_ones {lindex $pair 1}] [list $gate]]

  # a compare takes the fall-through only when the field is not all ones
  switch -glob $decoder_master {
    AND2* {
      set term [lindex [spare_gate $spares AO22x1_ASAP7_75t_R $near \
        [list $operation $first $operation $second] ${label}_compare_not_ones] 0]
    }
    NAND2* {
      set all [lindex [spare_gate $spares NOR2x1_ASAP7_75t_R $near [list $first $second] ${label}_field_ones] 0]
      set term [lindex [spare_gate $spares AO22x1_ASAP7_75t_R $near \
        [list $operation $operation $all $all] ${label}_not_compare_or_ones] 0]
    }
    default {
      error "$slot: operation decode $decoder_master is neither AND2 nor NAND2"
    }
  }
  foreach pin $operation_pins {
    connect $gate $pin $term
  }
  dict set slot_gates $slot [expr {$gates - [tcl::mathop::+ 0 {*}[dict values $slot_gates]]}]
}

puts "gates used: $gates (limit $::env(ECO_GATE_LIMIT))"

# The compare path's cost is the one measured for the same tree at 900 MHz.
set file [open $reports/taps.rpt w]
puts $file [join $tap_report \n]
dict for {slot count} $slot_gates {
  puts $file [format "%s: %d gates" $slot $count]
}
puts $file "gates in all: $gates (limit $::env(ECO_GATE_LIMIT))"
foreach slot $::env(SPARE_SLOTS) cost $::env(ECO_COMPARE_COST) {
  set slack [dict get $compare_slack $slot]
  puts $file [format "%s: compare path slack %.1f ps before the change (reserve %s ps, %s), expected %.1f ps after it" \
    $slot $slack $::env(LATE_CHANGE_SLACK) [expr {$slack >= $::env(LATE_CHANGE_SLACK) ? "kept" : "missed"}] [expr {$slack - $cost}]]
}
close $file
puts [exec cat $reports/taps.rpt]
if {$gates > $::env(ECO_GATE_LIMIT)} {
  error "the change takes $gates gates, over the limit of $::env(ECO_GATE_LIMIT)"
}

# route the nets whose pins changed
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets with changed pins: [lsort [dict keys $changed]]"
global_route -end_incremental -verbose
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

set rerouted {}
foreach net [$block getNets] {
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? {} : [list [$wire length] [$wire count]]}]
  set was [expr {[dict exists $before [$net getName]] ? [dict get $before [$net getName]] : {}}]
  if {$now ne $was} {
    lappend rerouted [$net getName]
  }
}
puts "nets rerouted: [llength $rerouted]: $rerouted"

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(OUTPUT_NETLIST)

check_wiring
drt::check_drc -output_file $reports/final_drc.rpt

# timing on extracted wires, each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT_DEF)].spef
write_spef $spef
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
report_corner_slack $timing_file "after the change, extracted (ps)"
report_compare_paths "after the change, extracted (ps)"
set file [open $timing_file a]
puts $file "gates $gates, nets rerouted [llength $rerouted]"
close $file

# each adder endpoint that the taps reach, against its prediction
set file [open $reports/taps_after.rpt w]
puts $file "adder endpoint                                    before  predicted      after (ps)"
set rows {}
dict for {name figures} $predicted {
  lappend rows [list $name {*}$figures [get_property [get_pins $name] slack_max]]
}
foreach row [lsort -real -index 3 $rows] {
  puts $file [format "%-46s %7.1f  %9.1f  %9.1f" [string map {\\ {}} [lindex $row 0]] {*}[lrange $row 1 end]]
}
close $file
file delete $reports/compare_paths.rpt
foreach slot $::env(SPARE_SLOTS) {
  set prefix [string map {[ ? ] ?} $slot]
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {net slew cap fanout} -digits 1 \
    -from [get_cells $prefix.extract_field*] -to [get_pins $prefix.execute_pointer*/D] >> $reports/compare_paths.rpt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
puts [exec cat $timing_file]

# The base's reserve is spent by the change, so after it the path keeps the flow's
# own setup margin.
dict for {slot slack} $compare_slack {
  if {$slack < $::env(SETUP_MARGIN)} {
    error [format "%s: compare path slack %.1f ps is under the setup margin of %s ps" $slot $slack $::env(SETUP_MARGIN)]
  }
}
