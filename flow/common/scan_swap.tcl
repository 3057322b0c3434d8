set block [ord::get_db_block]
set db [ord::get_db]

# scan enable from its port, scan input tied low until the chains are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
  set ground [odb::dbNet_create $block VSS]
  $ground setSpecial
  $ground setSigType GROUND
}

# every flop to its scan twin, under its own name
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    if {[regexp {^DFF} $master]} {
      puts "no scan twin: [$inst getName] ($master)"
      incr kept
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $ground
  $scan setDoNotTouch $dont_touch
  incr swapped
}
puts "scan swap: $swapped flops now scan flops, $kept left without a scan twin"
if {$kept > 0} {
  error "$kept flops have no scan twin"
}

# every clock gate's test enable on scan_en
# The derivative's bank wrapper has no scan port, so its macro clock gates come
# with the test enable tied low and join scan_en here.
set joined 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {![string match ICG* [[$inst getMaster] getName]] || [$test_enable getNet] eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
}
puts "scan swap: $joined clock gate test enables joined to scan_en"

write_db $::env(OUTPUT_DB)
