# Floorplan and scan target check

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_place.odb"}]
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# Core aspect ratio
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set aspect [expr {$core_width / $core_height}]
puts [format "check_floorplan: core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
if {![near $aspect $core_aspect [expr {0.02 * $core_aspect}]]} {
  fail [format "core aspect %.3f is not %.2f +- 2%%" $aspect $core_aspect]
}

# Starting utilization, from the synthesized netlist's cells
set netlist [open $build_dir/1_synth.v]
set start_area 0.0
set db [ord::get_db]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\w+_ASAP7_75t_\w+|fakeram_\w+)\s+\S+\s*\($} $line -> master_name]} {
    set master [$db findMaster $master_name]
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $netlist
set utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
puts [format "check_floorplan: starting utilization %.1f%%" $utilization]
if {[llength $core_size] == 2} {
  # A grade keeps an earlier release's core, whatever its netlist's area
  lassign $core_size fixed_width fixed_height
  if {![near $core_width $fixed_width 0.01] || ![near $core_height $fixed_height 0.01]} {
    fail [format "core %.2f x %.2f um is not the fixed %.2f x %.2f um" $core_width $core_height $fixed_width $fixed_height]
  }
} elseif {![near $utilization [expr {100.0 * $core_utilization}] 2.0]} {
  fail [format "starting utilization %.1f%% is not %.0f%% +- 2 points" $utilization [expr {100.0 * $core_utilization}]]
}

# SRAM orientation and position
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    regexp {(\d+)} [$inst getName] -> index
    lappend srams [list $index $inst]
  }
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 8} {
  fail "found [llength $srams] SRAMs, not 8"
}
array set pin_side {}
foreach entry $srams {
  lassign $entry index inst
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  set group [expr {$index / 4}]
  set half [expr {$index % 2}]
  set want [expr {$half == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $want} {
    fail "SRAM $index is [$inst getOrient], not $want"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "SRAM $index is not fixed"
  }
  if {$left < $core_right - $sram_band_width - 0.01 || $right > $core_right + 0.01} {
    fail [format "SRAM %d at x %.2f to %.2f is outside the east %.0f um" $index $left $right $sram_band_width]
  }
  if {$group == 0 && !($top <= $core_top && $top > $core_top - 0.05)} {
    fail [format "SRAM %d top %.3f is not flush with the north core edge %.3f" $index $top $core_top]
  }
  if {$group == 1 && ![near $bottom $core_bottom 0.001]} {
    fail [format "SRAM %d bottom %.3f is not flush with the south core edge %.3f" $index $bottom $core_bottom]
  }

  # Find the edge that carries the signal pins
  set iterm [$inst findITerm clk]
  set pin_x [microns [[$iterm getBBox] xMin]]
  set pin_side($index) [expr {abs($pin_x - $left) < abs($pin_x - $right) ? "west" : "east"}]
  set edge($index) [list $left $right]
}
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
  lassign $pair first second
  if {![info exists edge($first)] || ![info exists edge($second)]} {
    continue
  }
  set gap [expr {[lindex $edge($second) 0] - [lindex $edge($first) 1]}]
  if {$pin_side($first) ne "east" || $pin_side($second) ne "west" || ![near $gap $sram_channel 0.01]} {
    fail [format "SRAMs %d and %d do not face each other across %.0f um (pins %s and %s, gap %.2f)" \
      $first $second $sram_channel $pin_side($first) $pin_side($second) $gap]
  }
}

# Keep-outs around the SRAMs
set halo [ord::microns_to_dbu [expr {$sram_halo - 0.001}]]
foreach entry $srams {
  set box [[lindex $entry 1] getBBox]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells inside the keep-out of SRAM [lindex $entry 0]"
  }
}

# Pin edges and layers by prefix
set die [$block getDieArea]
proc pin_edge {box die} {
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set nearest west
  dict for {side distance} $distances {
    if {$distance < [dict get $distances $nearest]} {
      set nearest $side
    }
  }
  return $nearest
}
set expected [list west $pins_west east $pins_east north $pins_north south $pins_south]
set layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal \
  north $pin_layer_vertical south $pin_layer_vertical]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    if {[llength $bpins] == 0} {
      fail "supply pin $name has no shape"
    }
    continue
  }
  if {[llength $bpins] != 1} {
    fail "pin $name has [llength $bpins] shapes"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set side [pin_edge $box $die]
  set want ""
  foreach {edge_name patterns} $expected {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $edge_name
      }
    }
  }
  if {$side ne $want} {
    fail "pin $name is on the $side edge, not the $want edge"
  }
  if {[[$box getTechLayer] getName] ne [dict get $layers $side]} {
    fail "pin $name is on [[$box getTechLayer] getName], not [dict get $layers $side]"
  }
}

# Clock pin at the southwest corner
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x [microns [expr {[$clock_box xMin] - [$die xMin]}]]
if {$clock_x > 0.1 * $core_width} {
  fail [format "clk is %.1f um from the southwest corner" $clock_x]
}

# Signal routing layers
lassign [split $signal_layers -] bottom_layer top_layer
if {$bottom_layer ne "M2" || $top_layer ne "M7"} {
  fail "signal layers are $signal_layers, not M2-M7"
}
set tech [ord::get_db_tech]
set max_layer [$block getMaxRoutingLayer]
set min_layer [$block getMinRoutingLayer]
if {$max_layer > [[$tech findLayer M7] getRoutingLevel] || $min_layer < [[$tech findLayer M2] getRoutingLevel]} {
  fail "the database routes signals from level $min_layer to $max_layer, outside M2 to M7"
}

# Scan chains
source scripts/scan_trace.tcl

# Find every flop and clock gate
set flops [find_flops $block]
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  if {![string match SDFH* $master_name]} {
    fail "[$inst getName] is a $master_name, not a scan flop"
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Check scan_en on every flop's SE and every clock gate's test enable
set scan_enable_misses 0
foreach inst [concat $flops $gates] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" ||
      [driving_port [$pin getNet]] ne [list $scan_enable_port 0]} {
    incr scan_enable_misses
    if {$scan_enable_misses <= 5} {
      fail "SE of [$inst getName] is not on $scan_enable_port"
    }
  }
}
if {$scan_enable_misses > 5} {
  fail "[expr {$scan_enable_misses - 5}] more SE pins are not on $scan_enable_port"
}

# Follow each chain from scan_in through SI and QN to scan_out
array set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in_name "$scan_in_port\[$chain\]"
  set scan_out_name "$scan_out_port\[$chain\]"
  set trace [trace_scan_chain $block $chain [llength $flops]]
  set chain_flops [dict get $trace flops]
  set end [dict get $trace end]
  foreach flop $chain_flops {
    if {[info exists on_chain([$flop getName])]} {
      set end "[$flop getName] also on chain $on_chain([$flop getName])"
      break
    }
    set on_chain([$flop getName]) $chain
  }
  lappend lengths [llength $chain_flops]
  if {$end ne $scan_out_name} {
    fail "chain $chain from $scan_in_name does not reach $scan_out_name: $end"
    continue
  }

  # Fail on a link that inverts, since the scan simulation takes a chain's
  # inversion from its length
  if {([dict get $trace inversions] - [llength $chain_flops]) % 2 != 0} {
    fail "chain $chain inverts between two of its flops"
  }
  set last [lindex $chain_flops end]

  # End no chain on what could be a synchronizer's first stage
  set data_port [driving_port [[$last findITerm D] getNet]]
  set functional_loads {}
  foreach load [net_loads [[$last findITerm QN] getNet]] {
    lassign $load kind object
    if {$kind eq "port" || ![scan_input $object]} {
      lappend functional_loads $load
    }
  }
  lassign [lindex $functional_loads 0] kind object
  if {$data_port ne "" && [llength $functional_loads] == 1 && $kind eq "pin" &&
      [[$object getMTerm] getName] eq "D"} {
    fail "chain $chain ends on [$last getName], which takes [lindex $data_port 0] like a synchronizer's first stage"
  }
}
puts "check_floorplan: scan chain lengths $lengths, [llength $flops] flops, [llength $gates] clock gates"

# Hold the chains to one flop of each other and every flop to a chain
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  fail "scan chains range from $shortest to $longest flops"
}
set missing [expr {[llength $flops] - [array size on_chain]}]
if {$missing > 0} {
  fail "$missing flops are on no scan chain"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
