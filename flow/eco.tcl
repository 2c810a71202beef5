# Arbon-EKD timing ECO

source flow/platform.tcl
source flow/stage_report.tcl

# Start from the route stage, or from the database of the round before. The
# Makefile runs this script in rounds (ECO_ROUND) until one writes 6_eco.odb
# or ECO_ROUNDS have run.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set last_round [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : $round}]
set start [expr {$round == 1 ? "6_route" : "6_eco_round[expr {$round - 1}]"}]
puts "eco: round $round of $last_round, from $start"
read_db $build_dir/$start.odb
prepare_design
set scan_enable_free 1
set ::clock_tree_built 1
source constraints/arbon_ekd_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires from the route stage's SPEF. Extraction rewrites the
# wires it measures, so this session extracts only once its database is saved.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$start.spef
}
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set setup_before [sta::worst_slack_scene $ss max]
set hold_ff_before [sta::worst_slack_scene $ff min]
set hold_ss_before [sta::worst_slack_scene $ss min]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
set before [format "setup %s ps at SS, hold %s ps at FF and %s ps at SS, %d slew and %d capacitance violations" \
  [sta::format_time $setup_before 1] [sta::format_time $hold_ff_before 1] \
  [sta::format_time $hold_ss_before 1] $slew_before $capacitance_before]
puts "eco: routed block has $before"

# Describe a cell by its master and place, then by the net on each pin
proc cell_place {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $nets
}

# Read a wire as path, point, via and rect steps, anything else as other
set wire_decoder [odb::dbWireDecoder]
proc wire_steps {wire} {
  global wire_decoder
  $wire_decoder begin $wire
  set steps {}
  while {[set opcode [$wire_decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [$wire_decoder getLayer] [$wire_decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$wire_decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point {*}[$wire_decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend steps [list via [$wire_decoder getVia] block]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list via [$wire_decoder getTechVia] tech]
      } $odb::dbWireDecoder_RULE {
        if {[lindex $steps end 0] eq "path"} {
          lset steps end 3 [$wire_decoder getRule]
        } else {
          lappend steps [list other $opcode]
        }
      } $odb::dbWireDecoder_RECT {
        # The decoder returns a rect's offsets only by reference, so read them raw
        set index [$wire_decoder getJunctionId]
        lappend steps [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      } default {
        lappend steps [list other $opcode]
      }
  }
  return $steps
}

# Write steps into a net's wire
set wire_encoder [odb::dbWireEncoder]
proc write_wire {net steps type} {
  global wire_encoder
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  $wire_encoder begin $wire
  foreach step $steps {
    switch [lindex $step 0] {
      path { $wire_encoder newPath [lindex $step 1] $type {*}[lrange $step 3 3] }
      point { $wire_encoder addPoint {*}[lrange $step 1 end] }
      via {
        if {[lindex $step 2] eq "tech"} {
          $wire_encoder addTechVia [lindex $step 1]
        } else {
          $wire_encoder addVia [lindex $step 1]
        }
      }
      rect { $wire_encoder addRect {*}[lrange $step 1 4] }
      default { error "eco: cannot rewrite step $step of net [$net getName]" }
    }
  }
  $wire_encoder end
}

# Checksum a wire
proc wire_checksum {net {steps {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  if {[llength $steps] == 0} {
    set steps [wire_steps $wire]
  }
  set items {}
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        lappend items "path [[lindex $step 1] getName] [lindex $step 2]"
        if {[llength $step] > 3} {
          lappend items "rule [[[lindex $step 3] getNonDefaultRule] getName]"
        }
      }
      via { lappend items "via [[lindex $step 1] getName]" }
      default { lappend items $step }
    }
  }
  return [zlib crc32 [join $items ,]]
}

# Merge the pieces on each track into runs, the metal a wire covers
proc wire_metal {steps} {
  array set runs {}
  set vias {}
  set rects {}
  set layer NULL
  set last {}
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        set layer [lindex $step 1]
        set width [expr {[llength $step] > 3 ? [[lindex $step 3] getWidth] : [$layer getWidth]}]
        set last {}
      }
      point {
        set point [lrange $step 1 end]
        if {[llength $last] > 0} {
          lassign $last x1 y1 ext1
          lassign $point x2 y2 ext2
          set half [expr {$width / 2}]
          if {$ext1 eq ""} { set ext1 $half }
          if {$ext2 eq ""} { set ext2 $half }
          if {$y1 == $y2} {
            if {$x1 > $x2} { lassign [list $x2 $x1 $ext2 $ext1] x1 x2 ext1 ext2 }
            lappend runs([$layer getName],h,$y1) [list [expr {$x1 - $ext1}] [expr {$x2 + $ext2}]]
          } else {
            if {$y1 > $y2} { lassign [list $y2 $y1 $ext2 $ext1] y1 y2 ext1 ext2 }
            lappend runs([$layer getName],v,$x1) [list [expr {$y1 - $ext1}] [expr {$y2 + $ext2}]]
          }
        }
        set last $point
      }
      via {
        set via [lindex $step 1]
        lappend vias "[$via getName] [lrange $last 0 1]"
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      rect {
        lassign $last x y
        lassign [lrange $step 1 4] x1 y1 x2 y2
        lappend rects "[$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]"
      }
      default { lappend rects $step }
    }
  }
  set metal {}
  foreach key [lsort [array names runs]] {
    set merged {}
    foreach interval [lsort -integer -index 0 $runs($key)] {
      lassign $interval low high
      if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
      } else {
        lappend merged $interval
      }
    }
    lappend metal "$key $merged"
  }
  return [list $metal [lsort $vias] [lsort $rects]]
}

# Count the net's own pin shapes on a layer that hold a point
proc pin_shapes_at {net layer x y} {
  set shapes 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $layer} {
          continue
        }
        set xl [$geometry xMin]
        set yl [$geometry yMin]
        set xh [$geometry xMax]
        set yh [$geometry yMax]
        switch [$inst getOrient] {
          MX { lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh }
          MY { lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh }
          R180 {
            lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
            lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
          }
        }
        if {$x >= [$box xMin] + $xl && $x <= [$box xMin] + $xh &&
            $y >= [$box yMin] + $yl && $y <= [$box yMin] + $yh} {
          incr shapes
        }
      }
    }
  }
  return $shapes
}

# Find truncated ends that meet another piece of the same track on one of
# the net's own pin shapes
proc split_ends {net steps} {
  if {![regexp { 0\}} $steps]} {
    return {}
  }
  set layer NULL
  set last -1
  set index 0
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        set layer [lindex $step 1]
        set last -1
      }
      point {
        if {$last >= 0} {
          lassign [lrange [lindex $steps $last] 1 end] x1 y1
          lassign [lrange $step 1 end] x2 y2
          set direction [expr {$y1 == $y2 ? "h" : "v"}]
          foreach end [list $last $index] {
            lappend ends([$layer getName],[join [lrange [lindex $steps $end] 1 2] ,]) \
              [list $end $direction $layer]
          }
        }
        set last $index
      }
      via {
        set via [lindex $step 1]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
    }
    incr index
  }
  set splits {}
  foreach key [array names ends] {
    if {[llength $ends($key)] < 2} {
      continue
    }
    foreach end $ends($key) {
      lassign $end point direction layer
      set step [lindex $steps $point]
      if {[llength $step] != 4 || [lindex $step 3] != 0} {
        continue
      }
      set collinear 0
      foreach other $ends($key) {
        if {[lindex $other 0] != $point && [lindex $other 1] eq $direction} {
          set collinear 1
        }
      }
      if {$collinear && [pin_shapes_at $net $layer {*}[lrange $step 1 2]] > 0} {
        lappend splits $point
      }
    }
  }
  return [lsort -unique -integer $splits]
}

# Extend each split end of a wire by 1 nm into the other piece, and return
# the steps with healed or unhealed, or the steps unchanged with none. An
# extension that would widen the metal is not made. Release 1.1's ECO reads
# this file's procs after its own, so this one must not take the name of its
# heal_split_ends.
proc heal_own_pin_ends {net steps} {
  set splits [split_ends $net $steps]
  if {[llength $splits] == 0} {
    return [list $steps none]
  }
  set healed_steps $steps
  foreach index $splits {
    lset healed_steps $index 3 1
  }
  if {[wire_metal $healed_steps] ne [wire_metal $steps]} {
    return [list $steps unhealed]
  }
  return [list $healed_steps "healed ([llength $splits])"]
}

# Give each delay cell on a port input's path the delay that best balances
# the path's setup at SS against its hold at FF. Hold repair chooses delay
# cells while the clock tree and wires are still estimates, and on an AXI
# input, whose window between the two checks is narrow, a second HB4xp67 can
# leave setup short with hold to spare. Each candidate is timed in place, and
# the cell keeps the one with the larger of the two margins' minimum. This
# runs before the repair and again after hold repair, which can take setup
# from these paths.
proc worst_through {pin delay scene} {
  set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene]
  if {[llength $paths] == 0} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

proc trim_port_hold_cells {} {
  global hold_cells eco_pass_setup eco_pass_hold
  set ports [all_inputs -no_clocks]
  set paths [find_timing_paths -path_delay max -scenes ss -from $ports -slack_max $eco_pass_setup \
    -group_path_count 10000 -endpoint_path_count 1]
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [string match HB* [get_property [get_property $cell liberty_cell] name]]} {
        lappend cells [get_full_name $cell]
      }
    }
  }
  set cells [lsort -unique $cells]
  set candidates [lsort [get_lib_cells $hold_cells]]
  set swapped 0
  foreach name $cells {
    set cell [get_cells $name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set best ""
    set best_margin -1e30
    set original [get_property $cell liberty_cell]
    foreach candidate $candidates {
      replace_cell $cell $candidate
      set setup [worst_through $output max ss]
      set hold [worst_through $output min ff]
      set margin [expr {min($setup - $eco_pass_setup, $hold - $eco_pass_hold)}]
      if {$margin > $best_margin} {
        set best $candidate
        set best_margin $margin
      }
    }
    replace_cell $cell $best
    if {[get_name $best] ne [get_name $original]} {
      incr swapped
      puts [format "eco: %s from %s to %s, smaller margin %.1f ps" $name [get_name $original] [get_name $best] $best_margin]
    }
  }
  puts "eco: [llength $cells] delay cells on port inputs short of setup, $swapped changed"
}

# Start and end each scan chain at a flop clocked near the mean arrival. In
# the functional mode a chain's first flop takes scan_in and its last drives
# scan_out, so both are port registers, and sign-off holds port registers
# within 5% of the period of the mean, 41.7 ps at 833 ps. Where an end flop
# lies further off than the window, the nearest flop of the chain inside it
# takes its place. Each link of the chain keeps its buffers, and only the
# pins at the links' ends move: a flop's SI, or the input of the buffer that
# drives scan_out.
proc arrival_offset {arrival means name} {
  set offset 0.0
  dict for {corner time} [dict get $arrival [string map {\\ ""} $name]] {
    set offset [expr {max($offset, abs($time - [dict get $means $corner]) * 1e12)}]
  }
  return $offset
}

proc chain_sinks {block chain flops} {
  global scan_out_port
  set sinks {}
  foreach flop $flops {
    lappend sinks [$flop findITerm SI]
  }
  set port_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![buffer_like $driver]} {
    error "eco: $scan_out_port\[$chain\] is not driven by a buffer"
  }
  lappend sinks [single_pin $driver input]
  return $sinks
}

# Give each sink in the list the net of the sink at the same place in from
proc move_links {sinks from} {
  set nets {}
  foreach sink $from {
    lappend nets [$sink getNet]
  }
  foreach sink $sinks {
    $sink disconnect
  }
  foreach sink $sinks net $nets {
    $sink connect $net
  }
}

proc move_chain_ends {} {
  global eco_chain_head_window scan_chain_count
  source scripts/scan_trace.tcl
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure clk] clock pins means
  set arrival [dict create]
  dict for {pin corners} $pins {
    dict set arrival [sta::get_full_name $pin] $corners
  }
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    foreach end {first last} {
      set trace [trace_scan_chain $block $chain 100000]
      set flops [dict get $trace flops]
      set count [llength $flops]
      set sinks [chain_sinks $block $chain $flops]
      set end_index [expr {$end eq "first" ? 0 : $count - 1}]
      set end_flop [lindex $flops $end_index]
      set end_offset [arrival_offset $arrival $means "[$end_flop getName]/CLK"]
      if {$end_offset <= $eco_chain_head_window} {
        continue
      }
      set index -1
      for {set step 1} {$step < min(64, $count - 1)} {incr step} {
        set candidate [expr {$end eq "first" ? $step : $count - 1 - $step}]
        if {[arrival_offset $arrival $means "[[lindex $flops $candidate] getName]/CLK"] <= $eco_chain_head_window} {
          set index $candidate
          break
        }
      }
      if {$index < 0} {
        error "eco: chain $chain's $end flop [$end_flop getName] is [format %.1f $end_offset] ps off the mean, and no flop near it is inside the window"
      }

      # Sink k ends the link that flop k - 1 drives, and sink count the one to scan_out
      set moved [lindex $flops $index]
      if {$end eq "first"} {
        move_links [lmap k [list $index 0 [expr {$index + 1}]] {lindex $sinks $k}] \
          [lmap k [list 0 [expr {$index + 1}] $index] {lindex $sinks $k}]
      } else {
        move_links [lmap k [list [expr {$index + 1}] $index $count] {lindex $sinks $k}] \
          [lmap k [list $index $count [expr {$index + 1}]] {lindex $sinks $k}]
      }
      set check [trace_scan_chain $block $chain 100000]
      set check_flops [dict get $check flops]
      if {[llength $check_flops] != $count || [dict get $check end] ne [dict get $trace end] ||
          [lindex $check_flops $end_index] ne $moved} {
        error "eco: chain $chain no longer reaches [dict get $trace end] through $count flops with [$moved getName] $end"
      }
      puts [format "eco: chain %d's %s flop is %s (%.1f ps off the mean) instead of %s (%.1f ps)" $chain $end \
        [$moved getName] [arrival_offset $arrival $means "[$moved getName]/CLK"] [$end_flop getName] $end_offset]
    }
  }
}

# Split each net whose extracted wires leave a pin over its slew limit: the
# loads farther from the driver than the median move behind a new buffer at
# their centroid. The resizer judges slew on global-route estimates here, and
# on the first grade layout it left a BUFx10 net of 48 loads over 40 um at
# 329 ps against the 320 ps limit, as extracted.
proc split_slow_nets {} {
  global split_cell
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  set index 0
  set number 0
  set block [ord::get_db_block]
  dict for {name net} $nets {
    set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction == output"]]
    set driver_x [[$driver getBBox] xCenter]
    set driver_y [[$driver getBBox] yCenter]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set distance [expr {abs([$box xCenter] - $driver_x) + abs([$box yCenter] - $driver_y)}]
      lappend loads [list $distance [$box xCenter] [$box yCenter] $pin]
    }
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $far {
      lassign $load distance x y pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $pin
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]]
    # Number the buffer past those of earlier rounds
    while {[$block findInst eco_split_buffer_$number] ne "NULL"} {
      incr number
    }
    insert_buffer -buffer_cell $split_cell -net $net -load_pins $pins -location $location \
      -buffer_name eco_split_buffer_$number -net_name eco_split_net_$number
    puts "eco: $name split, [llength $far] of [llength $loads] loads behind eco_split_buffer_$number at $location um"
    incr index
  }
  puts "eco: $index nets over the slew limit split"
}

# Route the nets that have no wire, and count the router's violations
proc route_touched {drc_report label} {
  global route_end_iteration
  file delete -force $drc_report
  set start [clock seconds]
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1} message]
  set violations 0
  if {!$failed && [file exists $drc_report]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $drc_report]]]
  }
  puts "eco: $label took [expr {[clock seconds] - $start}] s, failed $failed, $violations violations"
  return [list $failed $violations $message]
}

file mkdir $build_dir/reports
set block [ord::get_db_block]
set added 0
set changed 0
set violations 0
set route_mode none
set rerouted 0
set nets_changed 0
array set touched {}
set setup_floor [sta::time_ui_sta $eco_pass_setup]
set hold_floor [sta::time_ui_sta $eco_pass_hold]
if {$setup_before >= $setup_floor && $hold_ff_before >= $hold_floor && $hold_ss_before >= $hold_floor &&
    $slew_before == 0 && $capacitance_before == 0} {
  # Pass the routed block through unchanged
  puts "eco: no timing or electrical violation, the routed database passes through"
  foreach suffix {odb def spef} {
    file copy -force $build_dir/$start.$suffix $build_dir/6_eco.$suffix
  }
  set antennas [check_antennas -report_file $build_dir/reports/6_eco_antennas.txt]
} else {
  # Note every cell, and the wire of every routed net, before the repair
  foreach inst [$block getInsts] {
    set place_before([$inst getName]) [cell_place $inst]
    set nets_before([$inst getName]) [cell_nets $inst]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      set name [$net getName]
      set steps_before($name) [wire_steps [$net getWire]]
      set checksum_before($name) [wire_checksum $net $steps_before($name)]
    }
  }
  puts "eco: [array size steps_before] routed nets noted"

  # Repair setup, then hold at both corners, with the flow's margins
  if {![grt::have_routes]} {
    error "eco: the database holds no global route"
  }
  global_route -start_incremental
  if {$eco_chain_head_window > 0} {
    move_chain_ends
  }
  if {$eco_trim_port_hold} {
    trim_port_hold_cells
  }
  # Route incrementally only when asked for (ECO_INCREMENTAL=1). In run 16
  # the incremental route ended with no violation but left one M2 short
  # between a rerouted net and a frozen clock net, which sign-off found, so by
  # default the first round routes the whole block again from its global
  # routes. A later round routes only the nets that it touched, with the
  # others free to move.
  set incremental [expr {[info exists ::env(ECO_INCREMENTAL)] && $::env(ECO_INCREMENTAL)}]
  set open_route [expr {!$incremental && ($eco_route_mode eq "open" || $round > 1)}]

  # Split the nets that the extracted wires leave over the slew limit
  if {$eco_split_slow_nets || ($round > 1 && $slew_before > 0)} {
    split_slow_nets
  }

  # Repair slew and capacitance 20% and 15% inside their limits before the
  # whole block is routed again, since every net then gets new wires. In run
  # 24 that route took a 28-load net from 294 ps to 348 ps at SS, over the
  # 320 ps limit, with the same wire capacitance. The Liberty views set no
  # fanout limit.
  if {!$incremental && !$open_route} {
    repair_design -slew_margin 20 -cap_margin 15
  } elseif {$slew_before > 0 || $capacitance_before > 0} {
    repair_design
  }
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  repair_hold
  if {$eco_trim_port_hold} {
    trim_port_hold_cells
  }

  # Lock the other cells so that legalization moves only new and resized ones
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists place_before($name)] && [$inst getPlacementStatus] eq "PLACED" &&
        $place_before($name) eq [cell_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Collect every net of new, resized and moved cells, and the nets that a
  # repair took off or put on a pin of any other cell
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets [cell_nets $inst]
    if {![info exists place_before($name)]} {
      incr added
      set changed_nets $nets
    } elseif {$place_before($name) ne [cell_place $inst]} {
      incr changed
      set changed_nets $nets
    } else {
      set changed_nets {}
      foreach pin [lsort -unique [concat [dict keys $nets] [dict keys $nets_before($name)]]] {
        set net_after [expr {[dict exists $nets $pin] ? [dict get $nets $pin] : ""}]
        set net_before [expr {[dict exists $nets_before($name) $pin] ? [dict get $nets_before($name) $pin] : ""}]
        if {$net_after ne $net_before} {
          lappend changed_nets $pin $net_after $pin $net_before
        }
      }
    }
    unset -nocomplain place_before($name) nets_before($name)
    foreach {pin net_name} $changed_nets {
      if {$net_name ne ""} {
        set touched($net_name) 1
      }
    }
  }

  # Add the nets of removed cells
  set removed [array size nets_before]
  foreach name [array names nets_before] {
    foreach {pin net_name} $nets_before($name) {
      set touched($net_name) 1
    }
  }
  puts "eco: $added cells added, $changed resized or moved, $removed removed"
  global_route -end_incremental -congestion_report_file $build_dir/reports/6_eco_congestion.rpt

  # Put back the wires that the repair or the global router removed from nets
  # whose pins and cells did not change. The resizer drops the wire of a net
  # that it tries a move on, and the global router that of a net it reroutes.
  set restored {}
  foreach name [array names steps_before] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![info exists touched($name)] && [$net getWire] eq "NULL"} {
      write_wire $net $steps_before($name) ROUTED
      lappend restored $name
    }
  }
  puts "eco: [llength $restored] untouched nets had lost their wires and got them back: [lsort $restored]"

  # Destroy the wires of the touched nets
  set touched_nets {}
  foreach name [lsort [array names touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lappend touched_nets $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched_nets] nets touched by the repair: $touched_nets"

  set route_failed 0
  set violations 0
  set router_changed {}
  set drc_report $build_dir/reports/6_eco_drc.rpt
  if {$open_route} {
    # Heal the split ends on own pins of the untouched nets, as for a frozen
    # route below, and freeze those nets for the route. In run 20 one of the
    # eight such nets stopped this route with DRT-1231 after 404 s. Healed
    # wires left free in run 21 came back from the router with the healed
    # piece dropped, nine opens that the router did not count.
    set healed {}
    set unhealed {}
    set frozen {}
    foreach name [lsort [array names steps_before]] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [info exists touched($name)] || [$net getWire] eq "NULL"} {
        continue
      }
      set steps [wire_steps [$net getWire]]
      if {[lsearch -index 0 $steps other] >= 0} {
        continue
      }
      lassign [heal_own_pin_ends $net $steps] steps status
      if {[string match healed* $status]} {
        write_wire $net $steps FIXED
        set checksum_frozen($name) [wire_checksum $net]
        lappend frozen $name
        lappend healed "$name [lindex $status 1]"
      } elseif {$status eq "unhealed"} {
        lappend unhealed $name
      }
    }
    puts "eco: split ends on own pins healed and frozen on [llength $healed] untouched nets: $healed"
    if {[llength $unhealed] > 0} {
      puts "eco: [llength $unhealed] nets keep split ends that a 1 nm extension would widen: $unhealed"
    }

    # Route the touched nets on the routed block. The other nets keep their
    # wires but are not frozen, so the router may move them and runs all its
    # passes, and sign-off's routing check judges the result. When a pin of
    # an untouched net has no access point (DRT-1231), that net's wire is
    # destroyed and the route starts again, up to three times. The router
    # names the pin only in the log.
    set eco_log $build_dir/logs/6_eco.log
    for {set attempt 1} {1} {incr attempt} {
      lassign [route_touched $drc_report "incremental route with free neighbours"] route_failed violations message
      if {!$route_failed || $message ne "DRT-1231" || $attempt > 3 || ![file exists $eco_log]} {
        break
      }
      set pins [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [exec cat $eco_log]]
      if {[llength $pins] == 0} {
        break
      }
      set pin [lindex $pins end]
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "eco: pin $pin without access point has no routed net to clear"
        break
      }
      odb::dbWire_destroy [$net getWire]
      set touched([$net getName]) 1
      lappend touched_nets [$net getName]
      puts "eco: pin $pin has no access point, so net [$net getName] loses its wire and the route starts again"
    }

    # Give the healed nets back their own wires
    foreach name $frozen {
      set net [$block findNet $name]
      if {[info exists touched($name)]} {
        continue
      }
      if {[wire_checksum $net] eq $checksum_frozen($name)} {
        write_wire $net $steps_before($name) ROUTED
      } else {
        lappend router_changed $name
        write_wire $net [wire_steps [$net getWire]] ROUTED
      }
    }
  } elseif {$incremental} {
    # Freeze the other nets as fixed wires, so that the router can neither rip
    # them up nor move them. The route stage wrote a straight wire that crossed
    # a worker's edge as two pieces, one of them truncated on the edge. An
    # incremental route takes such an end on the net's own pin shape for the
    # pin's connection, and the worker beyond the edge, which holds none of the
    # pin's access points, stops with DRT-1231 (the SE strap of SDFHx1 spans
    # the cell). Those ends get a 1 nm extension into the other piece, which
    # leaves the metal the same.
    set frozen {}
    set healed {}
    set unhealed {}
    set left {}
    foreach net [$block getNets] {
      set name [$net getName]
      if {![info exists steps_before($name)] || [info exists touched($name)] || [$net getWire] eq "NULL"} {
        continue
      }
      set steps [wire_steps [$net getWire]]
      if {[lsearch -index 0 $steps other] >= 0} {
        lappend left $name
        continue
      }
      lassign [heal_own_pin_ends $net $steps] steps status
      if {[string match healed* $status]} {
        lappend healed "$name [lindex $status 1]"
      } elseif {$status eq "unhealed"} {
        lappend unhealed $name
      }
      write_wire $net $steps FIXED
      set checksum_frozen($name) [wire_checksum $net]
      lappend frozen $name
    }
    puts "eco: [llength $frozen] untouched nets frozen, split ends on own pins healed on [llength $healed]: $healed"
    if {[llength $unhealed] > 0} {
      puts "eco: [llength $unhealed] nets keep split ends that a 1 nm extension would widen: $unhealed"
    }
    puts "eco: [llength $left] untouched nets left as they are, with steps that this script does not rewrite: $left"

    # Route the touched nets around the frozen ones
    lassign [route_touched $drc_report "incremental route"] route_failed violations message

    # Give the frozen nets back their own wires
    set router_changed {}
    foreach name $frozen {
      set net [$block findNet $name]
      if {[wire_checksum $net] eq $checksum_frozen($name)} {
        write_wire $net $steps_before($name) ROUTED
      } else {
        lappend router_changed $name
        write_wire $net [wire_steps [$net getWire]] ROUTED
      }
    }
  }

  # Fall back to routing the whole block from its global routes when the
  # incremental route stopped, left violations or moved a frozen wire.
  # ECO_FULL_REROUTE=0 stops there instead, for a machine without the memory
  # for a second route in this session.
  if {!($incremental || $open_route) || $route_failed || $violations > 0 || [llength $router_changed] > 0} {
    if {$open_route} {
      if {$route_failed} {
        puts "eco: incremental route stopped: $message"
      }
      puts "eco: FALLBACK incremental route left $violations violations, so the whole block is routed again"
    }
    if {$incremental} {
      if {$route_failed} {
        puts "eco: incremental route stopped: $message"
      }
      puts "eco: incremental route failed ($violations violations, [llength $router_changed] frozen nets changed: [lrange $router_changed 0 9])"
      if {[info exists ::env(ECO_FULL_REROUTE)] && !$::env(ECO_FULL_REROUTE)} {
        write_db $build_dir/6_eco_failed.odb
        error "eco: incremental route failed and ECO_FULL_REROUTE is 0"
      }
    }
    puts "eco: rerouting the whole block from its global routes"
    set route_mode full
    set rerouted 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    file delete -force $drc_report
    set violations 0
    detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
    if {[file exists $drc_report]} {
      set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $drc_report]]]
    }
  } else {
    set route_mode incremental
    set rerouted [llength $touched_nets]
  }

  # Count untouched nets with other wires than the routed block
  set differ {}
  foreach name [array names checksum_before] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![info exists touched($name)] && [wire_checksum $net] ne $checksum_before($name)} {
      lappend differ $name
    }
  }
  set nets_changed [llength $differ]
  puts "eco: $route_mode route, $rerouted nets rerouted, $nets_changed untouched nets with other wires than in the routed block: [lrange [lsort $differ] 0 19]"
  set antennas [check_antennas -report_file $build_dir/reports/6_eco_antennas.txt]

  # Save the database and DEF before extraction
  set database [expr {$violations > 0 ? "6_eco_failed" : "6_eco_round$round"}]
  write_db $build_dir/$database.odb
  write_def $build_dir/$database.def

  # Time the new wires from a fresh SPEF, read into each corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$database.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$database.spef
  }
}

# Time the extracted wires and check their slew and capacitance. A round that
# leaves a pin over its limit hands the block to the next round, which splits
# and repairs those nets and routes them again.
set setup_after [sta::worst_slack_scene $ss max]
set hold_ff_after [sta::worst_slack_scene $ff min]
set hold_ss_after [sta::worst_slack_scene $ss min]
set slew_after [sta::max_slew_violation_count]
set capacitance_after [sta::max_capacitance_violation_count]
set after [format "setup %s ps at SS, hold %s ps at FF and %s ps at SS, %d slew and %d capacitance violations" \
  [sta::format_time $setup_after 1] [sta::format_time $hold_ff_after 1] \
  [sta::format_time $hold_ss_after 1] $slew_after $capacitance_after]
puts "eco: round $round leaves $after"
set met [expr {$slew_after == 0 && $capacitance_after == 0}]
if {$violations > 0} {
  write_stage_summary 6_eco "before the ECO" $before "round" $round "route" $route_mode \
    "router violations" $violations
  error "eco: $violations router violations remain"
}

if {$route_mode ne "none" && !$met && $round < $last_round} {
  write_stage_summary 6_eco_round$round "before the round" $before "after the round" $after \
    "cells added" $added "cells resized or moved" $changed "route" $route_mode "nets rerouted" $rerouted \
    "untouched nets changed" $nets_changed "antenna violations" $antennas
  puts "eco: round [expr {$round + 1}] repairs the routed block of round $round"
  exit
}
if {$route_mode ne "none"} {
  foreach suffix {odb def spef} {
    file rename -force $build_dir/6_eco_round$round.$suffix $build_dir/6_eco.$suffix
  }
}
if {!$met} {
  puts "eco: WARNING the last round leaves pins over their slew or capacitance limit"
}
write_stage_summary 6_eco "before the ECO" $before "after the ECO" $after "rounds" $round \
  "cells added" $added "cells resized or moved" $changed "route" $route_mode "nets rerouted" $rerouted \
  "untouched nets changed" $nets_changed "router violations" $violations "antenna violations" $antennas
