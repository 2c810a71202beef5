# Arbon-EKD timing ECO

source flow/platform.tcl
source flow/stage_report.tcl
read_db $build_dir/6_route.odb
prepare_design
set scan_enable_free 1
set ::clock_tree_built 1
source constraints/arbon_ekd_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires from the route stage's SPEF. Extraction rewrites the
# wires it measures, so this session extracts only once its database is saved.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_route.spef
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

set block [ord::get_db_block]
set added 0
set changed 0
set violations 0
array set touched {}
if {$setup_before >= 0 && $hold_ff_before >= 0 && $hold_ss_before >= 0 &&
    $slew_before == 0 && $capacitance_before == 0} {
  # Pass the routed block through unchanged
  puts "eco: no timing or electrical violation, the routed database passes through"
  foreach suffix {odb def spef} {
    file copy -force $build_dir/6_route.$suffix $build_dir/6_eco.$suffix
  }
  set antennas [check_antennas -report_file $build_dir/reports/6_eco_antennas.txt]
} else {
  # Note every cell before the repair
  foreach inst [$block getInsts] {
    set place_before([$inst getName]) [cell_place $inst]
    set nets_before([$inst getName]) [cell_nets $inst]
  }

  # Repair setup, then hold at both corners, with the flow's margins
  if {![grt::have_routes]} {
    error "eco: the database holds no global route"
  }
  global_route -start_incremental
  if {$slew_before > 0 || $capacitance_before > 0} {
    repair_design
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_hold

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

  # Route the whole block again from its global routes. An incremental
  # detailed route after the repair stopped on DRT-1231 (a pin with no access
  # point inside a worker's box) on the SE pins of untouched flops, in two runs
  # and in three attempts of one run; none of the full detailed routes of this
  # block has stopped so.
  global_route -end_incremental -congestion_report_file $build_dir/reports/6_eco_congestion.rpt
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: [array size touched] nets changed, rerouting all $rerouted routed nets"
  set drc_report $build_dir/reports/6_eco_drc.rpt
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
  set antennas [check_antennas -report_file $build_dir/reports/6_eco_antennas.txt]

  # Count the markers left by the router
  if {[file exists $drc_report]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $drc_report]]]
  }

  # Save the database and DEF before extraction
  set database [expr {$violations > 0 ? "6_eco_failed" : "6_eco"}]
  write_db $build_dir/$database.odb
  write_def $build_dir/$database.def

  # Time the new wires from a fresh SPEF, read into each corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$database.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$database.spef
  }
}

write_stage_summary 6_eco "before the ECO" $before "cells added" $added "cells resized or moved" $changed \
  "nets changed" [array size touched] "router violations" $violations "antenna violations" $antennas
if {$violations > 0} {
  error "eco: $violations router violations remain"
}
