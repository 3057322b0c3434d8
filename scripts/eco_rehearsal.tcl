set level $::env(LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
# a copy of the routed base may be given, since the flow can rewrite build/$level meanwhile
set build [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "$root/build/$level"}]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 4

# views at SS
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeram_256x64 fakeregfile_128x64} {
  read_lef $lef_dir/$name.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
if {$level eq "sequencer_engine"} {
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
} else {
  read_lef $root/build/sequencer_engine/handoff/sequencer_engine.lef
  read_liberty $root/build/sequencer_engine/handoff/sequencer_engine_SS.lib
}

# routed base, read only
read_def $build/final.def
set ::clock_tree_built 1
read_sdc $root/constraints/$level/func.sdc
read_spef $build/final.spef
set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# spare group contents and centre
proc group_cells {label} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_${label}_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc group_report {label} {
  set counts [dict create]
  set sum_x 0.0
  set sum_y 0.0
  set cells [group_cells $label]
  foreach inst $cells {
    dict incr counts [[$inst getMaster] getName]
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  puts [format "group %-10s centre %6.1f %6.1f  %s" $label {*}$middle $counts]
  return $middle
}

# driver of a net, and its distance from a group
proc net_report {name middle} {
  set net [[ord::get_db_block] findNet $name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inst [$driver getInst]
  set where [centre $inst]
  puts [format "net %-12s driver %-40s %-22s at %6.1f %6.1f  %5.1f um from the group, %d loads" \
    $name [$inst getName]/[[$driver getMTerm] getName] [[$inst getMaster] getName] {*}$where \
    [distance $where $middle] [expr {[$net getITermCount] - 1}]]
}

# trial gate: a free spare cell or, where the group has none left, a new one at the group
set trial_index 0
proc trial_gate {labels master inputs output} {
  global trial_index
  set block [ord::get_db_block]
  set inst {}
  foreach label $labels {
    foreach candidate [group_cells $label] {
      if {[[$candidate getMaster] getName] eq $master && ![info exists ::used([$candidate getName])]} {
        set inst $candidate
        break
      }
    }
    if {$inst ne {}} {
      break
    }
  }
  if {$inst eq {}} {
    set label [lindex $labels 0]
    set anchor [lindex [group_cells $label] 0]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] trial_[incr trial_index]]
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    incr ::added($label)
  }
  set ::used([$inst getName]) 1
  set pins [lsort [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    [$iterm getMTerm] getName
  }]]
  foreach pin $pins net $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $net]
  }
  set iterm [$inst findITerm Y]
  $iterm disconnect
  $iterm connect [odb::dbNet_create $block $output]
  return $inst
}

# move loads from one net to another
proc move_loads {from to pins} {
  set block [ord::get_db_block]
  foreach pin $pins {
    lassign [split $pin /] name term
    set iterm [[$block findInst $name] findITerm $term]
    $iterm disconnect
    $iterm connect [$block findNet $to]
  }
}

proc endpoint_slack {pattern} {
  set worst 1e9
  foreach pin [get_pins $pattern] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

report_worst_slack -max -digits 1

if {$level eq "sequencer_engine"} {

  # compare result into the pointer choice, as synthesized
  # slot 0: OA33 (operation is compare) and (field differs), A pins carry the operation term
  # slot 1: AO21 (field equal) or (not a compare), B pin carries the operation term
  set operation_net {0 _12512_ 1 _15099_}
  set select_net {0 _15052_ 1 _15101_}
  set compare_nets {0 {_15040_ _15050_ _15051_} 1 {_15098_ _15100_}}

  foreach slot {0 1} {
    set middle [group_report slot_$slot]
    foreach label {grid_0_3 grid_1_3 grid_2_3 grid_3_3 grid_4_3} {
      lassign [centre [lindex [group_cells $label] 0]] x y
      puts [format "  %-9s %5.1f um away" $label [distance [list $x $y] $middle]]
    }
    set far 0.0
    set near 1e9
    foreach inst [get_cells "slot?$slot?.u_slot.extract_field*"] {
      set where [centre [sta::sta_to_db_inst $inst]]
      set far [expr {max($far, [distance $where $middle])}]
      set near [expr {min($near, [distance $where $middle])}]
    }
    puts [format "extract_field registers %.1f to %.1f um from the group" $near $far]
    foreach name [concat [dict get $operation_net $slot] [dict get $compare_nets $slot] [dict get $select_net $slot]] {
      net_report $name $middle
    }
    dict set base $slot [endpoint_slack "slot?$slot?.u_slot.execute_pointer*/D"]
    puts [format "slot %d: extract_field to execute_pointer, slack %.1f ps (extracted)" $slot [dict get $base $slot]]
  }

  # same estimator before and after the trial
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  foreach slot {0 1} {
    dict set estimated $slot [endpoint_slack "slot?$slot?.u_slot.execute_pointer*/D"]
  }

  # all-ones tree: the registers give QN only, so NOR4 first, then NAND4
  foreach slot {0 1} {
    set label slot_$slot
    set quads {}
    for {set quad 0} {$quad < 8} {incr quad} {
      set inputs {}
      for {set bit [expr {4 * $quad}]} {$bit < 4 * $quad + 4} {incr bit} {
        set flop [sta::sta_to_db_inst [get_cells "slot?$slot?.u_slot.extract_field?$bit?\$_DFF_P_"]]
        lappend inputs [[[$flop findITerm QN] getNet] getName]
      }
      trial_gate $label NOR4xp75_ASAP7_75t_R $inputs eco_${slot}_and4_$quad
      lappend quads eco_${slot}_and4_$quad
    }
    trial_gate $label NAND4xp75_ASAP7_75t_R [lrange $quads 0 3] eco_${slot}_nand16_0
    trial_gate $label NAND4xp75_ASAP7_75t_R [lrange $quads 4 7] eco_${slot}_nand16_1
    set operation [dict get $operation_net $slot]
    if {$slot == 0} {
      # compare and not all ones, into the three A pins of the OA33
      set gate [trial_gate $label AO22x1_ASAP7_75t_R [list $operation eco_0_nand16_0 $operation eco_0_nand16_1] eco_0_operation]
      set loads {}
      foreach iterm [[$block findNet $operation] getITerms] {
        if {[[$iterm getInst] getName] eq "_24587_"} {
          lappend loads _24587_/[[$iterm getMTerm] getName]
        }
      }
      move_loads $operation eco_0_operation $loads
    } else {
      # not a compare, or all ones, into the B pin of the AO21
      trial_gate $label INVx2_ASAP7_75t_R [list $operation] eco_1_compare
      trial_gate $label AO22x1_ASAP7_75t_R {eco_1_compare eco_1_nand16_0 eco_1_compare eco_1_nand16_1} eco_1_gated
      trial_gate $label INVx2_ASAP7_75t_R {eco_1_gated} eco_1_operation
      move_loads $operation eco_1_operation {_24636_/B}
    }
  }
  estimate_parasitics -placement

  foreach slot {0 1} {
    set after [endpoint_slack "slot?$slot?.u_slot.execute_pointer*/D"]
    set cost [expr {[dict get $estimated $slot] - $after}]
    puts [format "slot %d: gates %d (%d beyond the group), slack estimated %.1f -> %.1f ps, cost %.1f ps, extracted base less cost %.1f ps" \
      $slot [expr {$slot == 0 ? 11 : 13}] [expr {[info exists ::added(slot_$slot)] ? $::added(slot_$slot) : 0}] \
      [dict get $estimated $slot] $after $cost [expr {[dict get $base $slot] - $cost}]]
  }
  report_checks -through [get_pins _24587_/A1] -fields {net cap slew} -digits 1
  report_checks -through [get_pins _24636_/B] -fields {net cap slew} -digits 1

} else {

  # sticky flag taps, named by the synthesized gate pin that reads them, since repair renames buffered nets
  proc pin_net {inst term} {
    set found [[ord::get_db_block] findInst $inst]
    if {$found eq "NULL" || [$found findITerm $term] eq "NULL" || [[$found findITerm $term] getNet] eq "NULL"} {
      error "tap $inst/$term is not in this netlist: trace the STATUS cones again"
    }
    return [[[$found findITerm $term] getNet] getName]
  }
  set tap [dict create \
    not_status_low [pin_net _25256_ C1] \
    index_high [pin_net _25280_ B2] \
    no_write [pin_net _25088_ A] \
    not_data_high [pin_net _25088_ B] \
    program_word [pin_net _25088_ Y] \
    live_zero [pin_net _25256_ C2] \
    out_of_reset [pin_net _33339_ A1] \
    limit_clear_n [pin_net _33339_ A2] \
    data_bit_n [pin_net _26675_ B2] \
    read_bit_n [pin_net _25280_ Y] \
    read_bit [pin_net _25281_ Y]]
  set middle [group_report status]
  foreach label {cover_29 share_56 cover_8} {
    lassign [centre [lindex [group_cells $label] 0]] x y
    puts [format "  %-9s %5.1f um away" $label [distance [list $x $y] $middle]]
  }
  dict for {role name} $tap {
    puts -nonewline [format "%-15s " $role]
    net_report $name $middle
  }
  set spare [$block findInst spare_status_sdfhx1_0]
  set clock [[$spare findITerm CLK] getNet]
  puts [format "spare flop %s at %.1f %.1f, clock %s with %d pins" [$spare getName] {*}[centre $spare] \
    [$clock getName] [$clock getITermCount]]
  set previous [$block findInst {u_registers.vectors_inside\[0\]$_SDFF_PP0_}]
  set next [$block findInst {u_registers.vectors_inside\[1\]$_SDFF_PP0_}]
  foreach inst [list $previous $next [$block findInst {u_registers.read_data\[3\]$_DFF_P_}] \
    [$block findInst {u_registers.limit_seen$_SDFFE_PP0P_}] [$block findInst {u_ahb_front.request_write_data\[3\]$_DFF_P_}]] {
    puts [format "%-46s at %6.1f %6.1f, %5.1f um from the group, clock %s" [$inst getName] {*}[centre $inst] \
      [distance [centre $inst] $middle] [[[$inst findITerm CLK] getNet] getName]]
  }

  # chain of the flop ahead of the spare, traced back through buffers and engines to its scan input
  set element $previous
  set count 1
  set engines {}
  while 1 {
    if {[[$element getMaster] isBlock]} {
      set net [[$element findITerm scan_in\[$index\]] getNet]
    } else {
      set net [[$element findITerm SI] getNet]
    }
    if {[llength [$net getBTerms]] > 0} {
      set head [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set element [$driver getInst]
    set master [$element getMaster]
    if {[$master isBlock]} {
      regexp {\[(\d+)\]} [[$driver getMTerm] getName] -> index
      lappend engines [$element getName]/[[$driver getMTerm] getName]
    } elseif {[string match SDFH* [$master getName]]} {
      incr count
    } else {
      set net [[$element findITerm A] getNet]
      set element [$driver getInst]
      while {![string match SDFH* [[$element getMaster] getName]] && ![[$element getMaster] isBlock]} {
        set source {}
        foreach iterm [[[$element findITerm A] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set source $iterm
          }
        }
        if {$source eq {}} {
          break
        }
        set driver $source
        set element [$source getInst]
      }
      if {[[$element getMaster] isBlock]} {
        regexp {\[(\d+)\]} [[$driver getMTerm] getName] -> index
        lappend engines [$element getName]/[[$driver getMTerm] getName]
      } elseif {[string match SDFH* [[$element getMaster] getName]]} {
        incr count
      } else {
        set head [[lindex [[[$element findITerm A] getNet] getBTerms] 0] getName]
        break
      }
    }
  }
  puts "chain from $head: [$previous getName] is top flop $count after [llength $engines] engine segments ($engines)"

  set endpoints {u_registers.read_data?3?$_DFF_P_/D u_registers.limit_seen$_SDFFE_PP0P_/D u_registers.program_write$_SDFF_PP0_/D}
  foreach pin $endpoints {
    puts [format "%-40s slack %.1f ps (extracted)" $pin [endpoint_slack $pin]]
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  foreach pin $endpoints {
    dict set estimated $pin [endpoint_slack $pin]
  }

  # flag register: D, scan in, scan enable, QN
  set flag_n [odb::dbNet_create $block eco_flag_n]
  foreach {term net} [list SI [[$previous findITerm QN] getNet] SE [[$previous findITerm SE] getNet]] {
    [$spare findITerm $term] disconnect
    [$spare findITerm $term] connect $net
  }
  [$spare findITerm QN] connect $flag_n
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $flag_n

  # set on a program write while live, cleared by a one in bit 3 of a STATUS write, set wins
  dict with tap {
    trial_gate {status} NOR4xp75_ASAP7_75t_R [list $not_status_low $no_write $index_high $data_bit_n] eco_clear
    trial_gate {share_56 cover_29} NOR4xp75_ASAP7_75t_R [list $no_write $not_data_high $live_zero spare_status_low] eco_set
    trial_gate {status} NOR2x1_ASAP7_75t_R {eco_flag_n eco_clear} eco_hold
    trial_gate {status} AO22x1_ASAP7_75t_R [list $out_of_reset eco_set $out_of_reset eco_hold] eco_flag_next
  }
  [$spare findITerm D] disconnect
  [$spare findITerm D] connect [$block findNet eco_flag_next]

  # read multiplexer bit 3 for STATUS, its last gates from the group nearest the multiplexer
  dict with tap {
    trial_gate {cover_29} NOR4xp75_ASAP7_75t_R [list $not_status_low $index_high eco_flag_n spare_status_low] eco_read_term
    trial_gate {cover_8} INVx2_ASAP7_75t_R {eco_read_term} eco_read_term_n
    trial_gate {cover_8} NAND2x1_ASAP7_75t_R [list $read_bit_n eco_read_term_n] eco_read_bit
    set loads {}
    foreach iterm [[$block findNet $read_bit] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    move_loads $read_bit eco_read_bit $loads
  }
  estimate_parasitics -placement

  foreach gate [lsort [array names ::used]] {
    set inst [$block findInst $gate]
    puts [format "used %-26s %-22s at %6.1f %6.1f" $gate [[$inst getMaster] getName] {*}[centre $inst]]
  }
  lappend endpoints {spare_status_sdfhx1_0/D}
  foreach pin $endpoints {
    set before [expr {[dict exists $estimated $pin] ? [dict get $estimated $pin] : 0.0}]
    puts [format "%-40s slack estimated %.1f -> %.1f ps" $pin $before [endpoint_slack $pin]]
  }
  report_checks -to [get_pins spare_status_sdfhx1_0/D] -fields {net cap slew} -digits 1
  report_checks -to [get_pins {u_registers.read_data?3?$_DFF_P_/D}] -fields {net cap slew} -digits 1
}
