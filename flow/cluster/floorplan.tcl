source $::env(FLOW_DIR)/cluster/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# engine outline from its abstract
set engine_columns $::env(ENGINE_COLUMNS)
set channel_limit $::env(CHANNEL_LIMIT)
set spine_height $::env(SPINE_HEIGHT)
set engine [[ord::get_db] findMaster $engine_master]
set engine_width [expr {double([$engine getWidth]) / $dbu}]
set engine_height [expr {double([$engine getHeight]) / $dbu}]

# An engine's x is a multiple of the site and of the pitch of each layer that its
# signal pins use, so that the pins of every copy, mirrored or not, lie on tracks.
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set pin_layers {}
foreach mterm [$engine getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
set grid_dbu [$site getWidth]
foreach layer $pin_layers {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set grid_dbu [expr {$grid_dbu / [gcd $grid_dbu $pitch] * $pitch}]
}
set engine_x_grid [expr {double($grid_dbu) / $dbu}]
puts [format "floorplan: engine pins on %s, engine x grid %.3f um with the %.3f um site" \
  [join $pin_layers {, }] $engine_x_grid $site_width]

# column pitch keeps channels within their limit and the engines on the pin grid
set column_pitch [snap_down [expr {$engine_width + $channel_limit}] $engine_x_grid]
set channel_width [expr {$column_pitch - $engine_width}]
set north_row_y [snap_up [expr {$engine_height + $spine_height}] $row_height]
set spine_bottom $engine_height
set spine_top $north_row_y
set die_width [snap_up [expr {($engine_columns - 1) * $column_pitch + $engine_width}] $site_width]
set die_height [snap_up [expr {$north_row_y + $engine_height}] $row_height]


# A grade that drops into the chip's floorplan keeps the released outline, and the
# engine abstract must fit it.
if {[info exists ::env(FIXED_OUTLINE)] && $::env(FIXED_OUTLINE) ne ""} {
  lassign $::env(FIXED_OUTLINE) die_width die_height column_pitch north_row_y
  set channel_width [expr {$column_pitch - $engine_width}]
  set spine_top $north_row_y
  if {abs($channel_width - $channel_limit) > $engine_x_grid || $north_row_y < $engine_height + $spine_height ||
      abs($die_height - $north_row_y - $engine_height) > 1e-6 ||
      abs($die_width - ($engine_columns - 1) * $column_pitch - $engine_width) > $site_width} {
    error "floorplan: the engine ($engine_width x $engine_height um) does not fit the fixed outline $::env(FIXED_OUTLINE)"
  }
  puts "floorplan: fixed outline $::env(FIXED_OUTLINE)"
}

puts "floorplan: engine $engine_width x $engine_height um"
puts [format "floorplan: column pitch %.3f = snap_down(%.3f + %.1f, %.3f), channel %.3f um" \
  $column_pitch $engine_width $channel_limit $engine_x_grid $channel_width]
puts [format "floorplan: north row at y %.3f = snap_up(%.3f + %.1f, %.2f), spine %.3f um" \
  $north_row_y $engine_height $spine_height $row_height [expr {$spine_top - $spine_bottom}]]
puts [format "floorplan: die %.3f x %.3f um = snap_up((%d - 1) x %.3f + %.3f, %.3f) by snap_up(%.3f + %.3f, %.2f)" \
  $die_width $die_height $engine_columns $column_pitch $engine_width $site_width $north_row_y $engine_height $row_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# engines: column e/2, north row for even e
set engines [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $engine_master"] {get_full_name $cell}]]
if {[llength $engines] != 2 * $engine_columns} {
  error "floorplan: found [llength $engines] instances of $engine_master"
}
foreach name $engines {
  if {![regexp {_(\d+)$} $name -> index]} {
    error "floorplan: no engine number in $name"
  }
  set column [expr {$index / 2}]
  set x [expr {$column * $column_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location "$x $north_row_y" -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location "$x 0" -orientation MX -exact
  }
  set instance [$block findInst $name]
  $instance setPlacementStatus FIRM
  set box [$instance getBBox]
  puts [format "floorplan: %s column %d %s at (%.3f, %.3f) to (%.3f, %.3f)" $name $column [$instance getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# keep-out: centred in the spine, ending just east of the channel it sits below
set keepout_name $::env(KEEPOUT_NAME)
set keepout_width $::env(KEEPOUT_WIDTH)
set keepout_height $::env(KEEPOUT_HEIGHT)
set keepout_channel $::env(KEEPOUT_CHANNEL)
set channel_east [expr {($keepout_channel + 1) * $column_pitch}]
set keepout_x2 [snap_down [expr {$channel_east + $::env(KEEPOUT_PAST_CHANNEL)}] $site_width]
set keepout_x1 [snap_down [expr {$keepout_x2 - $keepout_width}] $site_width]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
# Its north and south edges lie halfway up a row, so that the grid keeps the rails on both sides.
set half_row [expr {$row_height / 2.0}]
set keepout_y1 [expr {[snap_down [expr {$spine_middle - $keepout_height / 2.0 - $half_row}] $row_height] + $half_row}]
set keepout_y2 [expr {[snap_up [expr {$spine_middle + $keepout_height / 2.0 - $half_row}] $row_height] + $half_row}]
set keepout_box [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
puts [format "floorplan: %s (%.3f, %.3f) to (%.3f, %.3f), channel %d ends at x %.3f" \
  $keepout_name {*}$keepout_box $keepout_channel $channel_east]

# the keep-out is found later by the name property on each of its shapes
set blockage [create_blockage -region $keepout_box]
odb::dbStringProperty_create $blockage name $keepout_name
foreach layer $::env(KEEPOUT_LAYERS) {
  set obstruction [create_obstruction -region $keepout_box -layer $layer]
  odb::dbStringProperty_create $obstruction name $keepout_name
}

# rows: none under the engines or in the keep-out
set row_halo $::env(ROW_HALO)
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
set keepout_rect [odb::Rect]
$keepout_rect init {*}[lmap value $keepout_box {expr {round($value * $dbu)}}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$keepout_rect yMax] || [$box yMax] <= [$keepout_rect yMin]} {
    continue
  }
  if {[$box xMax] <= [$keepout_rect xMin] || [$box xMin] >= [$keepout_rect xMax]} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set site_step [$row getSpacing]
  set row_y [$box yMin]
  set pieces [list [list [$box xMin] [$keepout_rect xMin]] [list [$keepout_rect xMax] [$box xMax]]]
  odb::dbRow_destroy $row
  set piece_index 0
  foreach piece $pieces {
    lassign $piece start end
    set site_count [expr {($end - $start) / $site_step}]
    if {$site_count > 0} {
      odb::dbRow_create $block ${name}_$piece_index $site $start $row_y $orient HORIZONTAL $site_count $site_step
    }
    incr piece_index
  }
}
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
  -halo_width_x $row_halo -halo_width_y $row_halo

# derived sizes, kept in the database for the later stages
foreach name {die_width die_height engine_width engine_height column_pitch channel_width
              spine_bottom spine_top keepout_x1 keepout_y1 keepout_x2 keepout_y2} {
  odb::dbDoubleProperty_create $block $name [set $name]
}

write_db $::env(OUTPUT_DB)
