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

# Collect the scan flops at their global placement
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]

# Cut the flops into equal strips from west to east, one for each chain, and
# thread each strip up its first column, down the next, and so on
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $flop_count / $scan_chain_count}] \
    [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]]
  set strip_count [llength $strip]
  set order {}
  for {set column 0} {$column < $scan_strip_columns} {incr column} {
    set members [lrange $strip [expr {$column * $strip_count / $scan_strip_columns}] \
      [expr {($column + 1) * $strip_count / $scan_strip_columns - 1}]]
    set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 2 $members] {
      lappend order [lindex $entry 0]
    }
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

  odb::dbIntProperty_create $block "scan_chain_${chain}_length" [llength $order]
  puts [format "scan_stitch: chain %d, %d flops, %s to %s" $chain [llength $order] \
    [$scan_in getName] [$scan_out getName]]
  incr chain
}
