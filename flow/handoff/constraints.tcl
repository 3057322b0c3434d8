source $::env(FLOW_DIR)/common/platform.tcl

set_thread_count $::env(THREADS)

# All three corners share the session, so that the register that the port
# budgets count from is the one nearest the mean clock arrival at each of them.
set corners {slow typical fast}
define_corners {*}$corners

# views, the top with the engine views of each corner
set engine_views $::env(ENGINE_VIEWS)
set engine_master $::env(ENGINE_MASTER)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$engine_views eq ""} {
  foreach lef $macro_lefs {
    read_lef $lef
  }
} else {
  read_lef $engine_views/$engine_master.lef
}
foreach corner $corners {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
  if {$engine_views eq ""} {
    foreach lib $macro_libraries {
      read_liberty -corner $corner $lib
    }
  } else {
    read_liberty -corner $corner $engine_views/${engine_master}_[dict get $corner_files $corner].lib
  }
}

# the routed database when writing, the netlist alone when reading back
set writing [info exists ::env(OUTPUT_SDC)]
if {$writing} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
foreach corner $corners {
  read_spef -corner $corner $::env(INPUT_SPEF)
}

# a constraint file for the chip sources nothing and names no path
if {!$writing} {
  set file [open $::env(MODE_SDC)]
  set text [read $file]
  close $file
  foreach {pattern fault} {
    {(?n)^\s*source\M} "sources another file"
    {/opt/} "names the installation"
    {[\s\{"]/[A-Za-z]} "names an absolute path"
    {\mbuild/} "names the build folder"
  } {
    if {[regexp $pattern $text]} {
      error "$::env(MODE_SDC) $fault"
    }
  }
}

# Port budgets count from the mean arrival of the built tree, which the
# constraints measure only with this flag up.
if {$writing} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)

if {$writing} {
  set sdc $::env(OUTPUT_SDC)
  write_sdc -no_timestamp -digits 3 $sdc.raw

  # The driving cell is written with the slow library's name, which a session
  # of another corner lacks, so the name goes and each session takes the cell
  # from its own libraries. The macros' typical view is read once a corner, so
  # their derates come three times: one of each is kept.
  set file [open $sdc.raw]
  set lines [split [read -nonewline $file] \n]
  close $file
  set kept {}
  set seen [dict create]
  foreach line $lines {
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    if {[string match set_timing_derate* $line]} {
      if {[dict exists $seen $line]} {
        continue
      }
      dict set seen $line 1
    }
    lappend kept $line
  }
  set file [open $sdc w]
  puts $file [join $kept \n]
  close $file
  file delete $sdc.raw
}

# figures that the written and the read-back constraints must give alike
with_output_to_variable setup_check {check_setup -verbose}
# The timer's own warnings depend on what the session timed before, so only
# the check's findings are compared.
set setup_check [join [lsearch -all -inline -not -regexp [split $setup_check \n] {^\[WARNING}] \n]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $setup_check -> unconstrained
puts "constraints: [file tail $::env(MODE_SDC)], $unconstrained unconstrained endpoints"

set file [open $::env(FIGURES) w]
puts $file "unconstrained endpoints: $unconstrained"
puts $file $setup_check
foreach side {setup hold} {
  with_output_to_variable histogram {report_timing_histogram -bin_size 10 -$side}
  puts $file "$side slack of constrained endpoints (ps)"
  puts $file $histogram
}
foreach corner $corners {
  puts $file [format "%-8s setup wns %9.3f tns %11.3f, hold wns %9.3f tns %11.3f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $file
