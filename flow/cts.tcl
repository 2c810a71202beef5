# Arbon-EKD clock tree

source flow/platform.tcl
source flow/stage_report.tcl
read_db $build_dir/4_place.odb
prepare_design
set scan_enable_free 1
source constraints/arbon_ekd_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Size the clock gates before the tree is built. An ICGx1 gives the 25 fF SRAM
# clock pin a slew over 300 ps, and the larger gates take about 40 ps off the
# insertion delay.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate_cell [expr {[string match u_sram* [$inst getName]] ? $sram_clock_gate_cell : $clock_gate_tree_cell}]
  $inst swapMaster [[ord::get_db] findMaster $gate_cell]
}

# Find the clock net that a tree buffer drives, NULL for any other cell
proc tree_output {inst tree_cells} {
  if {[[$inst getMaster] getName] ni $tree_cells} {
    return NULL
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return NULL
  }
  return $net
}

# Find the tree builder's dummy loads, inverters and buffers on a clock net
# that drive nothing
proc dummy_load {inst} {
  set output [$inst findITerm Y]
  expr {$output ne "NULL" && [$output getNet] eq "NULL" && [regexp {^(CK)?INV|^BUF} [[$inst getMaster] getName]]}
}

# Build the tree from clk over every register, clock gate and SRAM clock gate.
# The SRAM clocks come from their own gates, which hang on this tree.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Give double spacing to the root nets, the trunk from clk down to the last net
# that drives only tree buffers. Double width as well left about 140 rect-only
# markers on M4 and M5 that the router did not clear in eleven iterations.
create_ndr -name clock_root -spacing {*2}
set rule [$block findNonDefaultRule clock_root]
set pending [list [[$block findBTerm clk] getNet]]
set root_nets 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set buffers {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0 || [llength $buffers] == 0} {
    continue
  }
  $net setNonDefaultRule $rule
  incr root_nets
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
}
puts "cts: non-default rule on $root_nets root nets"

# Move each leaf buffer that lies far from the middle of its sinks to that
# middle. The global router takes leaf nets as signal nets, mostly on M2 and
# M3, so a leaf buffer left at its tree point 33 um from its registers gave
# them 77 ps of clock slew at TT. Moving the leaves that lie 5 to 15 um away
# as well spread the nets above them and added 17 ps of insertion delay at SS.
set tree_cells [concat $clock_buffers $clock_root_buffer]
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  set net [tree_output $inst $tree_cells]
  if {$net eq "NULL"} {
    continue
  }
  set sinks 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[[$sink getMaster] getName] in $tree_cells} {
      set sinks 0
      break
    }
    if {$clock_dummy_loads_at_leaf && [dummy_load $sink]} {
      continue
    }
    set box [$sink getBBox]
    incr sinks
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$sinks == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $sinks - [$box getDX] / 2}]
  set y [expr {$sum_y / $sinks - [$box getDY] / 2}]
  set offset [ord::dbu_to_microns [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]]
  if {$offset > $clock_leaf_offset_limit} {
    $inst setLocation $x $y
    incr moved
    set farthest [expr {max($farthest, $offset)}]
  }
}
puts [format "cts: moved %d leaf buffers to their sinks, farthest by %.1f um" $moved $farthest]

# Give the loads that lie far from their leaf buffer a copy of that buffer,
# driven from the same net, so that they keep their level of the tree. A
# load 57 um from its leaf read 122.8 ps of clock slew at global routing.
if {$clock_leaf_sink_limit ne ""} {
  set copies 0
  foreach inst [$block getInsts] {
    set net [tree_output $inst $tree_cells]
    if {$net eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[[$sink getMaster] getName] in $tree_cells} {
        set leaf 0
        break
      }
      if {$clock_dummy_loads_at_leaf && [dummy_load $sink]} {
        continue
      }
      set sink_box [$sink getBBox]
      set distance [expr {abs(([$sink_box xMin] + [$sink_box xMax]) / 2 - $x) + abs(([$sink_box yMin] + [$sink_box yMax]) / 2 - $y)}]
      if {[ord::dbu_to_microns $distance] > $clock_leaf_sink_limit} {
        lappend far $iterm
      }
    }
    if {!$leaf || [llength $far] == 0} {
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_far"]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set far_net [odb::dbNet_create $block "[$net getName]_far"]
    $far_net setSigType CLOCK
    [$copy findITerm Y] connect $far_net
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      set sink_box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$sink_box xMin] + [$sink_box xMax]) / 2}]
      incr sum_y [expr {([$sink_box yMin] + [$sink_box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $far_net
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    incr copies
    puts "cts: [llength $far] loads of [$inst getName] behind [$copy getName]"
  }
  puts "cts: $copies leaf buffers copied for far loads"
}

# Put each dummy load beside the tree buffer that drives it
if {$clock_dummy_loads_at_leaf} {
  set placed 0
  foreach inst [$block getInsts] {
    set net [tree_output $inst $tree_cells]
    if {$net eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![dummy_load [$iterm getInst]]} {
        continue
      }
      [$iterm getInst] setLocation [$box xMax] [$box yMin]
      incr placed
    }
  }
  puts "cts: placed $placed dummy loads beside their tree buffers"
}

# Legalize the tree buffers
detailed_placement

# Move each gated subtree's root buffer beside its clock gate, on the side
# of its loads, and legalize again. The tree builder moves the gates, and
# legalizing can leave a gate and its root on either side of an SRAM, so
# that the gate drives 20 um of wire at a slow slew.
if {$clock_gate_root_offset_limit ne ""} {
  set moved_roots 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set roots {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend roots [$iterm getInst]
      }
    }
    if {[llength $roots] != 1 || [[[lindex $roots 0] getMaster] getName] ni $tree_cells} {
      continue
    }
    set root [lindex $roots 0]
    set gate_box [$gate getBBox]
    set root_box [$root getBBox]
    set offset [ord::dbu_to_microns [expr {abs([$root_box xMin] - [$gate_box xMin]) + abs([$root_box yMin] - [$gate_box yMin])}]]
    if {$offset <= $clock_gate_root_offset_limit} {
      continue
    }
    if {[$root_box xMin] > [$gate_box xMin]} {
      set x [$gate_box xMax]
    } else {
      set x [expr {[$gate_box xMin] - [$root_box getDX]}]
    }
    $root setOrient [$gate getOrient]
    $root setLocation $x [$gate_box yMin]
    incr moved_roots
  }
  puts "cts: moved $moved_roots gated subtree roots beside their gates"
  detailed_placement
}
estimate_parasitics -placement
report_clock_skew -setup -scenes ss -digits 1

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
source constraints/arbon_ekd_func.sdc
estimate_parasitics -placement

# Repair setup at SS, then hold at both corners with margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/5_cts.odb
write_stage_summary 5_cts
