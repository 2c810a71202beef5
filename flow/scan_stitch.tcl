# Scan chain stitching

set block [ord::get_db_block]

# A flop that takes an input port straight into D and feeds one other flop
# could be a synchronizer's first stage, which must not end a chain
proc first_synchronizer_stage {inst} {
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} {
    return 0
  }
  set from_port 0
  foreach bterm [$data_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set from_port 1
    }
  }
  set output_net [[$inst findITerm QN] getNet]
  if {!$from_port || $output_net eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] getName] eq "D"}]
}

# Order flops {inst x y} by always stepping to the nearest one left, from the
# flop nearest the given point
proc nearest_neighbour_order {members x y} {
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $members {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $entry
    lassign $entry -> x y
  }
  return $order
}

# Reverse any stretch of an order whose reversal shortens the path, until
# none does. The first flop stays first.
proc untangle {order} {
  set count [llength $order]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 1} {$first < $count - 1} {incr first} {
      lassign [lindex $order [expr {$first - 1}]] -> before_x before_y
      lassign [lindex $order $first] -> first_x first_y
      set old_start [expr {abs($first_x - $before_x) + abs($first_y - $before_y)}]
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        lassign [lindex $order $last] -> last_x last_y
        set change [expr {abs($last_x - $before_x) + abs($last_y - $before_y) - $old_start}]
        if {$last < $count - 1} {
          lassign [lindex $order [expr {$last + 1}]] -> after_x after_y
          set change [expr {$change + abs($after_x - $first_x) + abs($after_y - $first_y)
            - abs($after_x - $last_x) - abs($after_y - $last_y)}]
        }
        if {$change < 0} {
          set order [lreplace $order $first $last {*}[lreverse [lrange $order $first $last]]]
          set improved 1
          lassign [lindex $order $first] -> first_x first_y
          set old_start [expr {abs($first_x - $before_x) + abs($first_y - $before_y)}]
        }
      }
    }
  }
  return $order
}

# Return the mean x of a list of flops {inst x y}
proc centre_x {members} {
  set sum 0
  foreach entry $members {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / [llength $members]}]
}

# Group the scan flops at their global placement by the clock gate, or the
# clock port, that drives their clock pin. A link between two groups needs hold
# buffers after the clock tree, because the two clock paths part high in the
# tree, so each group is stitched in one piece.
set groups [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source port
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getName]
    }
  }
  set box [$inst getBBox]
  dict lappend groups $source [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr flop_count
}
puts [format "scan_stitch: %d flops under %d clock sources" $flop_count [dict size $groups]]

# Keep each group whole in one strip where the strip sizes allow. Walk the
# groups from west to east by their centres, and split a group at a strip
# boundary by x, so that every strip holds an equal share of the flops.
set sorted_groups {}
dict for {source members} $groups {
  lappend sorted_groups [list [centre_x $members] $members]
}
set strips {}
set strip {}
set strip_size 0
set chain 0
set strip_target [expr {$flop_count / $scan_chain_count}]
foreach entry [lsort -real -index 0 $sorted_groups] {
  set members [lsort -integer -index 1 [lindex $entry 1]]
  while {[llength $members] > 0} {
    set room [expr {$strip_target - $strip_size}]
    set piece [lrange $members 0 [expr {$room - 1}]]
    set members [lrange $members $room end]
    lappend strip $piece
    incr strip_size [llength $piece]
    if {$strip_size == $strip_target && $chain < $scan_chain_count - 1} {
      lappend strips $strip
      set strip {}
      set strip_size 0
      incr chain
      set strip_target [expr {($chain + 1) * $flop_count / $scan_chain_count - $chain * $flop_count / $scan_chain_count}]
    }
  }
}
lappend strips $strip

# Thread each strip through its groups up one column and down the next, taking
# the groups of a column in the order of their southmost flops, and through
# each group from flop to nearest flop. The chain starts at the southmost flop
# of its first group, and the last group is threaded from its southmost flop
# and reversed, so the chain also ends near the south edge.
set chains {}
foreach strip $strips {
  set pieces {}
  foreach piece $strip {
    lappend pieces [list [centre_x $piece] [lindex [lsort -integer -index 2 $piece] 0] $piece]
  }
  set pieces [lsort -real -index 0 $pieces]
  set piece_count [llength $pieces]
  set ordered_pieces {}
  for {set column 0} {$column < $scan_strip_columns} {incr column} {
    set members [lrange $pieces [expr {$column * $piece_count / $scan_strip_columns}] \
      [expr {($column + 1) * $piece_count / $scan_strip_columns - 1}]]
    set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend ordered_pieces {*}[lsort -integer $direction -index {1 2} $members]
  }

  set order {}
  lassign [lindex $ordered_pieces 0 1] -> x y
  foreach piece [lrange $ordered_pieces 0 end-1] {
    foreach entry [untangle [nearest_neighbour_order [lindex $piece 2] $x $y]] {
      lappend order [lindex $entry 0]
      lassign $entry -> x y
    }
  }
  lassign [lindex $ordered_pieces end] -> southmost members
  foreach entry [lreverse [untangle [nearest_neighbour_order $members {*}[lrange $southmost 1 2]]]] {
    lappend order [lindex $entry 0]
  }

  # Move a possible synchronizer stage from the tail to the head
  if {[first_synchronizer_stage [lindex $order end]]} {
    set order [concat [list [lindex $order end]] [lrange $order 0 end-1]]
  }
  lappend chains $order
}

# Link scan_in, each flop's QN to the next SI, and the last QN to scan_out
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous_net
  }
  set groups_crossed 0
  set previous_source ""
  set wire 0
  set previous_box [[lindex [$scan_in getBPins] 0] getBBox]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous_net
    }

    # Count the hops between clock sources and the length of the links
    set source [[[$inst findITerm CLK] getNet] getName]
    if {$previous_source ne "" && $source ne $previous_source} {
      incr groups_crossed
    }
    set previous_source $source
    set box [$inst getBBox]
    set wire [expr {$wire + abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin])}]
    set previous_box $box
  }

  # Drop the buffer and tie that held scan_out low, then drive it from the
  # chain's last flop
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  set constant_net [$scan_out getNet]
  $scan_out disconnect
  while {$constant_net ne "NULL" && [llength [$constant_net getBTerms]] == 0} {
    set driver NULL
    set sinks 0
    foreach iterm [$constant_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 || $driver eq "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      break
    }
    set input_net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $constant_net
    set constant_net $input_net
  }
  $scan_out connect $previous_net
  set out_box [[lindex [$scan_out getBPins] 0] getBBox]
  set wire [expr {$wire + abs([$out_box xMin] - [$previous_box xMin]) + abs([$out_box yMin] - [$previous_box yMin])}]

  odb::dbIntProperty_create $block "scan_chain_${chain}_length" [llength $order]
  puts [format "scan_stitch: chain %d, %d flops, %d changes of clock source, %.0f um, %s to %s" \
    $chain [llength $order] $groups_crossed [ord::dbu_to_microns $wire] \
    [$scan_in getName] [$scan_out getName]]
  incr chain
}
