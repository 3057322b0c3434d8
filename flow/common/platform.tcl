set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# threshold flavours, lowest leakage first
set vt_flavours {RVT LVT SLVT}
set vt_suffix {RVT R LVT L SLVT SL}

# corners, named as the kit's liberty files
set corner_files {slow SS typical TT fast FF}

proc corner_libraries {corner {flavours {}}} {
  if {$flavours eq {}} {
    set flavours $::vt_flavours
  }
  set tag [dict get $::corner_files $corner]
  set files {}
  foreach vt $flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend files {*}[lsort [glob $::library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
    }
  }
  return $files
}

# macros have a typical view only and go last
set macro_masters {fakeram_256x64 fakeregfile_128x64}
if {[info exists ::env(MACRO_MASTERS)] && $::env(MACRO_MASTERS) ne ""} {
  set macro_masters $::env(MACRO_MASTERS)
}
set macro_libraries {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libraries $library_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}
set macro_typical_derate 0.10

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and the kit's x1p and xp sizes crowd the routing
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* SDF* DHL* DLL*}
# the kit's delay cells, which only hold repair may use
set hold_cells {*/HB*xp67_ASAP7_75t_R}

# placement and routing layers
set site_name asap7sc7p5t
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set pin_layers {M3 M5}
set supply_pin_layer M6
