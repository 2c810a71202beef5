# Failing setup endpoints by class

# Time a final layout at SS at another period, in a session of its own, and
# write one line for each failing endpoint and a table of the classes
set ::env(VIEW_CORNER) ss
source flow/platform.tcl
set database [expr {[info exists ::env(CLASSIFY_DB)] ? $::env(CLASSIFY_DB) : "build/arbon_ekd_eco/6_final.odb"}]
set spef [expr {[info exists ::env(CLASSIFY_SPEF)] ? $::env(CLASSIFY_SPEF) : "build/signoff/arbon_ekd_eco/parasitics/SS.spef"}]
set clock_period_ps [expr {[info exists ::env(CLASSIFY_PERIOD_PS)] ? $::env(CLASSIFY_PERIOD_PS) : 833}]
set margin_ps [expr {[info exists ::env(CLASSIFY_MARGIN_PS)] ? $::env(CLASSIFY_MARGIN_PS) : 0}]
set report [expr {[info exists ::env(CLASSIFY_REPORT)] ? $::env(CLASSIFY_REPORT) : "build/classify_paths.txt"}]

# Read the layout and its parasitics
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "classify_paths: FAIL missing $file"
    exit 1
  }
}
puts "classify_paths: reading $database and $spef at $clock_period_ps ps"
read_db $database
read_spef $spef
set ::clock_tree_built 1
source constraints/arbon_ekd_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Name the unit of a register, gate or port from its first u_ level
proc unit_of {name} {
  if {[regexp {^(axi|cmd|out|scan|status|rst)} $name - prefix]} {
    return "port:$prefix"
  }
  foreach part [split $name .] {
    if {[string match u_* $part]} {
      return $part
    }
  }
  return top
}

# Give the centre of an instance or port in um
proc location_of {pin} {
  global block
  if {[get_property $pin is_port]} {
    set term [$block findBTerm [get_full_name $pin]]
    set box [$term getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  return [list [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}] \
               [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]]
}

# Read the clock arrival at the launching and capturing pins from the report
proc clock_arrivals {endpoint} {
  sta::redirect_string_begin
  report_checks -path_delay max -to $endpoint -format full_clock -digits 1
  set text [sta::redirect_string_end]
  set arrivals {}
  foreach line [split $text \n] {
    if {[regexp {^\s+\S+\s+(-?[0-9.]+)\s+\^ \S+/(CLK|CE)\s} $line - time]} {
      lappend arrivals $time
    }
  }
  return $arrivals
}

# Collect every endpoint under the margin, one worst path each
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin_ps]
if {[llength $ends] == 0} {
  puts "classify_paths: no endpoint with slack under $margin_ps ps"
}
# Keep the pins of each path first, since a later report frees the paths
set paths {}
foreach path_end $ends {
  set pins {}
  foreach point [get_property $path_end points] {
    lappend pins [get_property $point pin]
  }
  lappend paths [list [get_property $path_end slack] $pins]
}
set rows {}
foreach path $paths {
  lassign $path slack points
  set start_pin [lindex $points 0]
  set end_pin [lindex $points end]
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]

  # Count the cells on the path and the distance that it travels
  set cells {}
  set buffers 0
  set sram 0
  set travel 0.0
  set previous [location_of $start_pin]
  foreach pin $points {
    if {[get_property $pin is_port]} {
      set here [location_of $pin]
    } else {
      set cell [get_cells -of_objects $pin]
      set master [get_property [get_property $cell liberty_cell] name]
      if {[string match fakeram* $master]} {
        set sram 1
      }
      set here [location_of $pin]
      if {[get_property $pin direction] eq "output" && $pin ne $start_pin} {
        lappend cells [get_full_name $cell]
        if {[regexp {^(BUF|HB)} $master]} {
          incr buffers
        }
      }
    }
    set travel [expr {$travel + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  if {[get_property $start_pin is_port] == 0} {
    set start_master [get_property [get_property [get_cells -of_objects $start_pin] liberty_cell] name]
    if {[string match fakeram* $start_master]} {
      set sram 1
    }
  }

  # Sort the endpoint into its class
  set arrivals [clock_arrivals $end_pin]
  set launch [expr {[llength $arrivals] >= 1 ? [lindex $arrivals 0] : 0.0}]
  set capture [expr {[llength $arrivals] >= 2 ? [lindex $arrivals 1] - $clock_period_ps : 0.0}]
  if {[get_property $start_pin is_port]} {
    set class "input port"
  } elseif {[get_property $end_pin is_port]} {
    set class "output port"
  } elseif {[get_property $end_pin lib_pin_name] eq "ENA"} {
    set class "clock-gate enable"
  } elseif {$sram} {
    set class "SRAM arc"
  } elseif {[unit_of $start_name] eq [unit_of $end_name]} {
    set class "inside unit"
  } else {
    set class "between units"
  }
  lappend rows [list $class [unit_of $start_name] [unit_of $end_name] $slack [llength $cells] $buffers \
    $travel $launch $capture $start_name $end_name]
}

# Write the endpoints, worst first, and the classes
set handle [open $report w]
puts $handle "Endpoints with setup slack under $margin_ps ps at SS, period $clock_period_ps ps, from $database and $spef"
puts $handle ""
puts $handle [format "%-18s %-12s %-12s %8s %5s %4s %7s %7s %7s  %s -> %s" class from to slack cells bufs travel launch capture startpoint endpoint]
foreach row [lsort -real -index 3 $rows] {
  lassign $row class from to slack cells buffers travel launch capture start end
  puts $handle [format "%-18s %-12s %-12s %8.1f %5d %4d %7.1f %7.1f %7.1f  %s -> %s" \
    $class $from $to $slack $cells $buffers $travel $launch $capture $start $end]
}
puts $handle ""
puts $handle [format "%-18s %-26s %6s %9s %9s %6s %8s" class "from -> to" count worst total cells travel]
set classes [dict create]
foreach row $rows {
  lassign $row class from to slack cells buffers travel
  set key [list $class "$from -> $to"]
  dict lappend classes $key $row
}
foreach key [lsort [dict keys $classes]] {
  set members [dict get $classes $key]
  set worst 0.0
  set total 0.0
  set depth 0
  set distance 0.0
  foreach row $members {
    set slack [lindex $row 3]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + min(0.0, $slack)}]
    set depth [expr {max($depth, [lindex $row 4])}]
    set distance [expr {max($distance, [lindex $row 6])}]
  }
  puts $handle [format "%-18s %-26s %6d %9.1f %9.1f %6d %8.1f" [lindex $key 0] [lindex $key 1] \
    [llength $members] $worst $total $depth $distance]
}
puts $handle ""
puts $handle [format "setup WNS %s ps, TNS %s ps, %d endpoints under %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
  [llength $rows] $margin_ps]
close $handle
puts [exec cat $report]
puts "classify_paths: wrote $report"
