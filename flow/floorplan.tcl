# Arbon-EKD floorplan

source flow/platform.tcl

read_verilog $build_dir/1_synth.v
link_design $design
prepare_design
set scan_enable_free 1
source constraints/arbon_ekd_func.sdc

# Size the core from the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $sram_area) / $core_utilization}]
set site_width 0.054
set row_height 0.270
set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $core_aspect / $site_width) * $site_width}]

# Take a fixed core where a grade must fit an earlier release's outline
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
}
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um" \
  $cell_area $sram_area $core_width $core_height]

# Leave the margin for the endcap rows and the supply rings
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find the SRAMs and order them by index
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "floorplan: no index in SRAM name [$inst getName]"
  }
  lappend srams [list $index $inst]
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 8} {
  error "floorplan: expected 8 SRAMs, found [llength $srams]"
}

# Place each bank as a facing pair in the east band, b row north, mask row south.
# The left SRAM is mirrored (MY, FN in DEF) so both pin edges face the channel.
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set sram_width [ord::dbu_to_microns [[[lindex $srams 0 1] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $srams 0 1] getMaster] getHeight]]
set bank_width [expr {2 * $sram_width + $sram_channel}]
set bank_left [list [expr {$core_right - $sram_band_width}] [expr {$core_right - $bank_width}]]
foreach entry $srams {
  lassign $entry index inst
  set group [expr {$index / 4}]
  set bank [expr {($index / 2) % 2}]
  set half [expr {$index % 2}]
  set x [expr {[lindex $bank_left $bank] + $half * ($sram_width + $sram_channel)}]
  set y [expr {$group == 0 ? $core_top - $sram_height : $core_bottom}]

  # Round down to the M4 track pitch, which puts the SRAM pins on tracks
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  set orientation [expr {$half == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  puts [format "floorplan: SRAM %d %s at (%.3f, %.3f) to (%.3f, %.3f) %s" $index [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $orientation]
}
set channel_height [expr {$core_height - 2 * $sram_height}]
puts [format "floorplan: channel between SRAM rows %.3f um" $channel_height]
if {$channel_height < 20.0} {
  error "floorplan: the core is too low for two SRAM rows and a channel"
}

# Place pins by prefix, keeping north and south pins off the SRAM rows
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set logic_right [expr {$core_right - $sram_band_width - 2.0}]
set channel_bottom [expr {$core_bottom + $sram_height + 2.0}]
set channel_top [expr {$core_top - $sram_height - 2.0}]
set_io_pin_constraint -region left:* -pin_names [port_names $pins_west]
set_io_pin_constraint -region right:$channel_bottom-$channel_top -pin_names [port_names $pins_east]
set_io_pin_constraint -region top:[expr {$core_left + 2.0}]-$logic_right -pin_names [port_names $pins_north]
set south_pins [lsearch -all -inline -not [port_names $pins_south] clk]
set_io_pin_constraint -region bottom:[expr {$core_left + 12.0}]-$logic_right -pin_names $south_pins

# Put the clock at the southwest corner, where the clock spine ends. Draw it
# one track wide, because an M5 shape whose width is an even multiple of the
# minimum width breaks the kit's rules.
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$core_left + 4.0}] 0] \
  -pin_size {0.024 0.48} -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 4 -min_distance_in_tracks

# Insert taps and endcaps, cutting rows around the SRAMs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

write_db $build_dir/2_floorplan.odb
