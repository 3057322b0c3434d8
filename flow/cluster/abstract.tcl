source $::env(FLOW_DIR)/cluster/open.tcl

set block [ord::get_db_block]
set design $::env(DESIGN)
set tag [dict get $corner_files $::env(CORNER)]

# The chip derates every cell for on-chip variation, the cluster's arcs too, so
# the view leaves that out.
foreach kind {-cell_delay -cell_check -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}

# wires as routed, else as placed
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# each clock propagates once a tree stands between its pin and the registers and engines
set propagated {}
foreach clock {clk hclk} {
  set tree_built 1
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      set tree_built 0
      break
    }
  }
  if {$tree_built} {
    set_propagated_clock [get_clocks $clock]
    lappend propagated $clock
  }
}

if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(VIEW_DIR)/${design}_$tag.spef
  read_spef $::env(VIEW_DIR)/${design}_$tag.spef
} else {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  estimate_parasitics -placement
}
puts "abstract: $design at corner $::env(CORNER) ($tag), wires [expr {$routed ? {extracted} : {estimated from placement}}],\
 clocks propagated: [expr {[llength $propagated] ? $propagated : {none}}]"

write_timing_model -library_name ${design}_$tag -cell_name $design $::env(VIEW_DIR)/${design}_$tag.lib
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef

  # netlist without the physical-only cells
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $::env(VIEW_DIR)/$design.v
}
