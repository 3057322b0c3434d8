source $::env(FLOW_DIR)/cluster/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
set_propagated_clock [all_clocks]

# word indexes of STATUS (0x010) and PROGRAM_DATA_HIGH (0x01C), and the flag's bit
set status_index 4
set data_high_index 7
set flag_bit 3

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc spares_of {label} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string match spare_${label}_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc group_centre {label} {
  set sum_x 0.0
  set sum_y 0.0
  set cells [spares_of $label]
  if {[llength $cells] == 0} {
    error "no spare group $label"
  }
  foreach inst $cells {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# the QN net of the one register that the rtl names so
proc register_output {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1 || ![[[lindex $found 0] getMaster] isSequential]} {
    error "$name matches [llength $found] registers"
  }
  return [[[lindex $found 0] findITerm QN] getNet]
}

# Taps are found by their logic function, not by name, since synthesis and repair
# name them anew in every build. Each net is evaluated as a truth table over a few
# register outputs, the leaves, through the cell functions of the libraries.
proc cell_function {master pin} {
  global function_cache
  set key $master/$pin
  if {![info exists function_cache($key)]} {
    set text [get_property [lindex [get_lib_pins */$key] 0] function]
    set expression {}
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]} $text] {
      if {[string is alpha [string index $token 0]]} {
        append expression "\$$token"
      } else {
        append expression [string map {! ~ * & + | 1 $one} $token]
      }
    }
    set function_cache($key) $expression
  }
  return $function_cache($key)
}

proc evaluate_cell {expression bindings} {
  set one $::one
  dict with bindings {}
  return [expr $expression]
}

proc net_value {net} {
  global values
  set name [$net getName]
  if {[info exists values($name)]} {
    return $values($name)
  }
  set values($name) {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return {}
  }
  set bindings {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set input [$iterm getNet]
    if {$input eq "NULL"} {
      return {}
    }
    set value [net_value $input]
    if {$value eq {}} {
      return {}
    }
    dict set bindings [[$iterm getMTerm] getName] $value
  }
  set expression [cell_function [$master getName] [[$driver getMTerm] getName]]
  set values($name) [expr {[evaluate_cell $expression $bindings] & $::one}]
  return $values($name)
}

# Leaf k holds the truth table whose bit i is bit k of i. A leaf is a QN, so the
# register's own value is its complement.
proc set_leaves {names} {
  global values
  array unset values
  set size [expr {1 << [dict size $names]}]
  set ::one [expr {(1 << $size) - 1}]
  set ::leaf_nets {}
  set registers {}
  set index 0
  dict for {key name} $names {
    set half [expr {1 << $index}]
    set pattern [expr {((1 << $half) - 1) << $half}]
    for {set width [expr {2 * $half}]} {$width < $size} {set width [expr {2 * $width}]} {
      set pattern [expr {$pattern | ($pattern << $width)}]
    }
    set net [register_output $name]
    set values([$net getName]) $pattern
    lappend ::leaf_nets $net
    dict set registers $key [expr {$::one & ~$values([$net getName])}]
    incr index
  }
  return $registers
}

# every net that gates reach from the leaves within a depth
proc forward_nets {depth} {
  set found {}
  set front $::leaf_nets
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          set out [$output getNet]
          if {[$output isOutputSignal] && $out ne "NULL" && ![dict exists $found [$out getName]]} {
            dict set found [$out getName] $out
            lappend next $out
          }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

# Each role is looked for in both polarities. Of the nets that carry it, the one
# whose driver is nearest the place of use is tapped.
proc find_roles {targets place} {
  set candidates [forward_nets 10]
  set found {}
  foreach net $candidates {
    set value [net_value $net]
    if {$value eq {}} {
      continue
    }
    dict for {role target} $targets {
      if {$value == $target} {
        set polarity +
      } elseif {$value == ($::one & ~$target)} {
        set polarity -
      } else {
        continue
      }
      set gap [distance [centre [[$net getFirstOutput] getInst]] $place]
      set key "$role $polarity"
      if {![dict exists $found $key] || $gap < [lindex [dict get $found $key] 1]} {
        dict set found $key [list $net $gap]
      }
    }
  }
  dict for {key entry} $found {
    lassign $entry net gap
    set driver [$net getFirstOutput]
    puts [format "eco: %-18s %-14s driver %s/%s %s, %.1f um from the group" $key [$net getName] \
      [[$driver getInst] getName] [[$driver getMTerm] getName] [[[$driver getInst] getMaster] getName] $gap]
    lappend ::taps $key [lindex $entry 0]
  }
}

proc tap {role polarity} {
  if {![dict exists $::taps "$role $polarity"]} {
    error "no net carries $role in polarity $polarity: trace the status register again"
  }
  return [dict get $::taps "$role $polarity"]
}

set status_place [group_centre status]
set read_place [group_centre read]
puts [format "eco: status group at %.1f %.1f, read group at %.1f %.1f" {*}$status_place {*}$read_place]
set taps {}

# write decode, over the crossing registers and the access handshake
set decode [set_leaves [list \
  index_0 {u_ahb_front.request_index[0]} index_1 {u_ahb_front.request_index[1]} \
  index_2 {u_ahb_front.request_index[2]} index_3 {u_ahb_front.request_index[3]} \
  index_4 {u_ahb_front.request_index[4]} write u_ahb_front.request_write \
  data "u_ahb_front.request_write_data\[$flag_bit\]" request u_sync_request.stage_two \
  ready u_sync_ahb_reset.stage_two done u_registers.access_done acknowledge u_registers.acknowledge \
  core_reset_n u_reset.core_reset_n]]
dict with decode {}
proc index_is {value {bits 5}} {
  set term $::one
  for {set bit 0} {$bit < $bits} {incr bit} {
    set register [uplevel #0 set index_$bit]
    set term [expr {$term & ((($value >> $bit) & 1) ? $register : ~$register)}]
  }
  return [expr {$term & $::one}]
}
set write_now [expr {$request & $ready & ~$done & ~$acknowledge & $write & $one}]
find_roles [dict create write_now $write_now status [index_is $status_index] \
  status_low [index_is $status_index 4] index_high $index_4 data_bit $data out_of_reset $core_reset_n] $status_place

# The program word write is the enable of its clock gate, which is found by its
# rtl name and checked against the decode.
set program_gate [$block findInst u_registers.u_program_word_gate.u_cell]
if {$program_gate eq "NULL"} {
  error "no clock gate u_registers.u_program_word_gate"
}
set program_word [[$program_gate findITerm ENA] getNet]
if {[net_value $program_word] ne ($write_now & [index_is $data_high_index])} {
  error "the enable of [$program_gate getName] is not the program word write"
}
puts "eco: program word write on [$program_word getName], the enable of [$program_gate getName]"

# live count not zero
set live [set_leaves [list live_0 {u_registers.live_count[0]} live_1 {u_registers.live_count[1]} \
  live_2 {u_registers.live_count[2]} live_3 {u_registers.live_count[3]} live_4 {u_registers.live_count[4]} \
  live_5 {u_registers.live_count[5]} live_6 {u_registers.live_count[6]} live_7 {u_registers.live_count[7]}]]
set any 0
foreach bit [dict values $live] {
  set any [expr {$any | $bit}]
}
find_roles [dict create live $any] $status_place

# the read data register of the flag's bit
set read_register {}
foreach inst [$block getInsts] {
  if {[string first "u_registers.read_data\[$flag_bit\]\$" [string map {\\ {}} [$inst getName]]] == 0} {
    set read_register $inst
  }
}
if {$read_register eq {}} {
  error "no register u_registers.read_data\[$flag_bit\]"
}
set read_value [[$read_register findITerm D] getNet]
puts "eco: read data bit $flag_bit is [$read_register getName], D on [$read_value getName]"

# spare cells: the nearest free one of each kind, the group's own first
set used {}
proc spare_cell {place master} {
  set best {}
  set best_gap 1e9
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [dict exists $::used [$inst getName]]} {
      continue
    }
    set gap [distance [centre $inst] $place]
    if {$gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq {}} {
    error "no spare $master left"
  }
  dict set ::used [$best getName] 1
  return $best
}

# Nets whose pins change lose their wires and are routed again. Spare cells and
# their ties are dont_touch, which is lifted for the change and then set again.
set changed {}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set ::changed [$net getName] $net
  puts [format "eco: %-32s %-4s %s -> %s" [$inst getName] $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] \
    [$net getName]]
}

set gates 0
proc gate {place master role inputs} {
  set inst [spare_cell $place $master]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  foreach pin [lrange [lsort $pins] 0 [expr {[llength $inputs] - 1}]] net $inputs {
    connect $inst $pin $net
  }
  set output [odb::dbNet_create $::block eco_sticky_$role]
  connect $inst Y $output
  incr ::gates
  return $output
}

# The flag joins its chain ahead of the nearest flop on its own clock leaf that
# another flop of that leaf feeds, so that both new links stay on one leaf.
set flop [spare_cell $status_place SDFHx1_ASAP7_75t_R]
set leaf [[$flop findITerm CLK] getNet]
set next {}
set best_gap 1e9
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]
      || [[[$driver getInst] findITerm CLK] getNet] ne $leaf} {
    continue
  }
  set gap [distance [centre $inst] [centre $flop]]
  if {$gap < $best_gap} {
    set next $inst
    set best_gap $gap
  }
}
if {$next eq {}} {
  error "no scan link on [$leaf getName]"
}
set previous [[[[$next findITerm SI] getNet] getFirstOutput] getInst]

# the flag's register in the rtl, for the equivalence proof
set file [open $reports/register_names.txt w]
puts $file "[$flop getName]=u_registers.sticky"
close $file
puts [format "eco: flag flop %s on %s, into the link %s -> %s (%.1f um)" [$flop getName] [$leaf getName] \
  [$previous getName] [$next getName] $best_gap]

# Chains are followed through buffers, inverters and the engines' own chains, and
# the top's flops on them are counted.
proc chain_links {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block [$inst findITerm [string map {scan_in scan_out} $pin]]]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc chain_walk {net} {
  set flops 0
  while 1 {
    set links [chain_links $net]
    if {[llength $links] != 1} {
      error "[llength $links] ways on from [$net getName]"
    }
    lassign [lindex $links 0] kind target
    switch -- $kind {
      port {return [list $target $flops]}
      flop {set net [[$target findITerm QN] getNet]; incr flops}
      block {set net [$target getNet]}
    }
  }
}

set chain_end [lindex [chain_walk [[$next findITerm QN] getNet]] 0]
set chain_start [string map {scan_out scan_in} $chain_end]
set chain_before [lindex [chain_walk [[$block findBTerm $chain_start] getNet]] 1]

# the base's slack at the ends that the change touches
proc endpoint_slacks {label pins} {
  set file [open $::reports/eco_paths.rpt a]
  foreach corner $::timing_corners {
    foreach pin $pins {
      set slacks {}
      foreach kind {max min} {
        set path [find_timing_paths -to [get_pins $pin] -path_delay $kind -corner $corner]
        lappend slacks [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
      }
      puts $file [format "%-5s %-8s %-44s setup %8s ps, hold %8s ps" $label $corner [string map {\\ {}} $pin] {*}$slacks]
    }
  }
  close $file
}
file delete $reports/eco_paths.rpt
foreach corner $timing_corners {
  read_spef -corner $corner [file rootname $::env(INPUT_DB)].spef
}
endpoint_slacks base [list [$next getName]/SI [$read_register getName]/D]

# A planning run, in mission mode's constraints, judges the read of the flag
# before routing: the change in its slack on placement estimates, with the
# chosen spares, is taken from the extracted base. It stops ahead of routing,
# since the estimates would steer the incremental global route.
set planning [expr {[info exists ::env(ECO_PLAN)] && $::env(ECO_PLAN)}]
proc setup_slack {pin} {
  set path [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow]
  return [get_property [lindex $path 0] slack]
}
set read_pin [$read_register getName]/D
if {$planning} {
  set read_extracted [setup_slack $read_pin]
  estimate_parasitics -placement
  set read_placed [setup_slack $read_pin]
}

# the edits, inside an incremental global route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# flag register, spliced into the chain
set flag_n [odb::dbNet_create $block eco_sticky_flag_n]
connect $flop SI [[$next findITerm SI] getNet]
connect $flop SE [[$next findITerm SE] getNet]
connect $flop QN $flag_n
connect $next SI $flag_n

# The flag is set by a program word write while the live count is not zero, and
# cleared by a write of STATUS with its bit at one. The reset wins over both, and
# the set over the clear.
if {[dict exists $taps "status -"]} {
  set status_terms [list [tap status -]]
} else {
  set status_terms [list [tap status_low -] [tap index_high +]]
}
set clear [gate $status_place NOR4xp75_ASAP7_75t_R clear [concat [list [tap write_now -]] $status_terms \
  [list [tap data_bit -]]]]
set live_running [gate $status_place NOR2x1_ASAP7_75t_R live_running [list [tap live -] [tap out_of_reset -]]]
set hold [gate $status_place NOR2x1_ASAP7_75t_R hold [list $flag_n $clear]]
set flag_next [gate $status_place AO22x1_ASAP7_75t_R next [list $program_word $live_running \
  [tap out_of_reset +] $hold]]
connect $flop D $flag_next

# STATUS read of the flag, ORed into the read data register
set read_term [gate $status_place NOR4xp75_ASAP7_75t_R read_term [concat $status_terms [list $flag_n]]]
set read_term_n [gate $status_place INVx2_ASAP7_75t_R read_term_n [list $read_term]]
set read_term_far [gate $read_place INVx2_ASAP7_75t_R read_term_far [list $read_term_n]]
set read_bit [gate $read_place AO22x1_ASAP7_75t_R read_bit [list $read_value $read_value $read_term_far $read_term_far]]
connect $read_register D $read_bit

if {$planning} {
  estimate_parasitics -placement
  set read_estimate [setup_slack $read_pin]
  set read_expected [expr {$read_extracted - $read_placed + $read_estimate}]
  set file [open $reports/read_path.rpt w]
  puts $file [format "%s setup at slow: base %.1f ps extracted, %.1f ps placed; with the spares %.1f ps placed,\
    so %.1f ps expected after routing" [string map {\\ {}} $read_pin] $read_extracted $read_placed $read_estimate \
    $read_expected]
  close $file
  report_checks -path_delay max -corner slow -to [get_pins $read_pin] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/read_path.rpt
  puts [exec head -2 $reports/read_path.rpt]
  if {$read_expected < 0} {
    error [format "the read of the flag is expected %.1f ps short" [expr {-$read_expected}]]
  }
}

set chain_after [lindex [chain_walk [[$block findBTerm $chain_start] getNet]] 1]
puts "eco: chain $chain_start to $chain_end, $chain_before top flops before and $chain_after after"
puts "eco: $gates gates and 1 flop from spare cells, [dict size $changed] nets changed"
if {$gates > $::env(ECO_GATE_LIMIT)} {
  error "the change takes $gates gates, more than $::env(ECO_GATE_LIMIT)"
}
foreach inst [dict keys $used] {
  puts [format "eco: used %-28s %-22s at %.1f %.1f" $inst [[[$block findInst $inst] getMaster] getName] \
    {*}[centre [$block findInst $inst]]]
}

if {$planning} {
  exit
}

# route the changed nets alone
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(OUTPUT_NETLIST)

# routing
drt::check_drc -output_file $reports/final_drc.rpt

# timing on extracted wires, each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT_DEF)].spef
write_spef $spef
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
set file [open $reports/final_timing.rpt w]
foreach corner $timing_corners {
  puts $file [format "%-8s setup wns %7.1f ps tns %9.1f ps, hold wns %7.1f ps tns %9.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $file

# the flag's own paths and the read path of its bit
set endpoints [list [$flop getName]/D [$flop getName]/SI [$next getName]/SI [$read_register getName]/D]
endpoint_slacks eco $endpoints
foreach pin $endpoints {
  report_checks -path_delay min_max -to [get_pins $pin] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $reports/eco_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
