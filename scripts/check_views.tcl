# Hand-off view check

source flow/settings.tcl
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/6_final.odb"}]
set parasitics_dir [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) :
  "[file dirname $build_dir]/signoff/$design/parasitics"}]
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "$build_dir/check_views"}]
set corners {ss ff}

# On-chip variation of the block's own constraints
set ocv_derate 0.05
set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : "all"}]

# Write the worst setup and hold slack of every port, or none where no path
# is timed, and return the longest data path inside the block with its port
proc write_port_slacks {handle} {
  set longest 0.0
  set longest_port none
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set side -from
    } elseif {$direction eq "output"} {
      set side -to
    } else {
      continue
    }
    set slacks {}
    foreach delay {max min} {
      set ends [find_timing_paths $side $port -path_delay $delay]
      if {[llength $ends] == 0} {
        lappend slacks none
        continue
      }
      set end [lindex $ends 0]
      lappend slacks [format %.3f [get_property $end slack]]
      set inside [expr {[sta::time_sta_ui [$end data_arrival_time]] -
        [sta::time_sta_ui [[[$end path] start_path] arrival]]}]
      if {$inside > $longest} {
        set longest $inside
        set longest_port $name
      }
    }
    puts $handle "port $name $direction [join $slacks { }]"
  }
  return [list $longest $longest_port]
}

# Time the flat block at one corner with its own constraints
if {$step eq "flat"} {
  set corner $::env(VIEW_CORNER)
  source flow/platform.tcl
  read_db $database
  set spef $parasitics_dir/[string toupper $corner].spef
  if {![file exists $spef]} {
    puts "check_views: FAIL no parasitics in $spef"
    exit 1
  }
  read_spef $spef
  set ::clock_tree_built 1
  source constraints/arbon_ekd_func.sdc
  set_propagated_clock [all_clocks]

  # Take the mean clock arrival at the registers less the driving cell's delay
  # at the clk pin, which the top level replaces with its own
  set mean [mean_clock_arrival clk]
  set clock_pin [sta::get_port_pin [get_ports clk]]
  set driver_arrivals {}
  set connected [$clock_pin connected_pin_iterator]
  while {[$connected has_next]} {
    set load [$connected next]
    if {![$load is_load] || [$load is_top_level_port]} {
      continue
    }
    foreach delay {max min} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$load vertices] 0] rise $delay]
      lappend driver_arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  $connected finish
  if {[llength $driver_arrivals] == 0} {
    puts "check_views: FAIL no clock arrival at the loads of clk"
    exit 1
  }
  set driver [expr {[tcl::mathop::+ {*}$driver_arrivals] / [llength $driver_arrivals]}]

  # Take the late and early arrival at the register that the budgets count from
  if {![info exists outside] || [lsearch -exact $outside -reference_pin] < 0} {
    puts "check_views: FAIL the constraints name no reference register for the port budgets"
    exit 1
  }
  set reference [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]
  set reference_vertex [lindex [$reference vertices] 0]
  set reference_late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $reference_vertex rise max] arrival]]
  set reference_early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $reference_vertex rise min] arrival]]
  set spread [expr {max($reference_late - $mean, $mean - $reference_early)}]

  # Take the latest clock arrival at any register
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      set latest [expr {max($latest, [sta::time_sta_ui [$path arrival]])}]
    }
  }

  # Write the figures and the port slacks
  set handle [open $work/flat_$corner.txt w]
  puts $handle [format "mean_insertion %.3f" [expr {$mean - $driver}]]
  puts $handle [format "reference_spread %.3f" $spread]
  puts $handle [format "latest_arrival %.3f" $latest]
  lassign [write_port_slacks $handle] longest longest_port
  puts $handle [format "longest_port_path %.3f %s" $longest $longest_port]
  puts $handle end
  close $handle
  puts [format "check_views: %s flat block, mean clock arrival %.1f ps of which %.1f ps in the clk driving cell" \
    $corner $mean $driver]
  exit 0
}

# Time the model in a one-instance top at one corner, with the clock and port
# budgets of the locked limits applied as at the chip level
if {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  set kit_corner [string toupper $corner]
  set mean_insertion $::env(VIEWS_MEAN_INSERTION)
  set_thread_count 1
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $views_dir/$design.lef
  foreach vt {LVT SLVT} {
    foreach lib [kit_libs $vt $kit_corner] {
      read_liberty $lib
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
  read_liberty $views_dir/${design}_$corner.lib

  # Hold the Liberty model's pins to the abstract's
  set failures 0
  set lef_pins [dict create]
  foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  set lib_pins [dict create]
  set ports [[get_lib_cells ${design}_$corner/$design] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set members [expr {[$port is_bus] ? [$port member_iterator] : ""}]
    if {$members eq ""} {
      dict set lib_pins [get_name $port] [get_property $port direction]
      continue
    }
    while {[$members has_next]} {
      set member [$members next]
      dict set lib_pins [get_name $member] [get_property $member direction]
    }
    $members finish
  }
  $ports finish
  dict for {name direction} $lef_pins {
    if {$direction in {input output} && (![dict exists $lib_pins $name] || [dict get $lib_pins $name] ne $direction)} {
      puts "check_views: FAIL $corner LEF pin $name ($direction) has no like pin in the Liberty model"
      incr failures
    }
  }
  dict for {name direction} $lib_pins {
    if {$direction in {input output} && ![dict exists $lef_pins $name]} {
      puts "check_views: FAIL $corner Liberty pin $name is not in the LEF"
      incr failures
    }
  }

  read_verilog $work/${design}_top.v
  link_design ${design}_top

  # Read the functional clock and port budgets from the locked limits. The
  # first entry whose name matches a port binds, as in sign-off.
  set limits [exec python3 -c {
import sys, tomllib
timing = tomllib.load(open(sys.argv[1], "rb"))["timing"]
for clock in timing["clock"]:
    if "func" in clock.get("modes", ["func"]):
        print("clock", clock["name"], clock["period_ns"], *clock["uncertainty_ns"])
for port in timing["port"]:
    if "func" in port.get("modes", ["func"]):
        print("port", port["name"], *port["input_ns"], *port["output_ns"], port["driver"], port["load_ff"])
} signoff/$design.limits.toml]
  set clock_limits {}
  set port_limits {}
  foreach line [split $limits \n] {
    if {[regexp {^clock (\S+) ([\d.]+) ([\d.]+) ([\d.]+)$} $line -> name period hold setup]} {
      lappend clock_limits [list $name [expr {1000 * $period}] [expr {1000 * $hold}] [expr {1000 * $setup}]]
    } elseif {[regexp {^port (\S+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) (\S+) ([\d.]+)$} $line -> \
        pattern input_min input_max output_min output_max driver load]} {
      lappend port_limits [list $pattern [expr {1000 * $input_min}] [expr {1000 * $input_max}] \
        [expr {1000 * $output_min}] [expr {1000 * $output_max}] $driver $load]
    } else {
      puts "check_views: FAIL unparsed line from the limits: $line"
      exit 1
    }
  }
  if {[llength $clock_limits] != 1} {
    puts "check_views: FAIL the limits give [llength $clock_limits] functional clocks, not one"
    exit 1
  }

  # Clock at the top port, propagated so that the block pin sees its driver
  lassign [lindex $clock_limits 0] clock_name period hold_uncertainty setup_uncertainty

  # A speed grade runs at its own period, shorter than the limit
  set period [expr {min($period, $clock_period_ps)}]
  create_clock -name $clock_name -period $period [get_ports $clock_name]
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock_name]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock_name]
  set_propagated_clock [all_clocks]

  # Apply the block's own on-chip variation
  set_timing_derate -early [expr {1 - $ocv_derate}] -cell_delay
  set_timing_derate -late [expr {1 + $ocv_derate}] -cell_delay
  set_timing_derate -early [expr {1 - $ocv_derate}] -net_delay
  set_timing_derate -late [expr {1 + $ocv_derate}] -net_delay

  # Hold scan_en low for functional operation
  set_case_analysis 0 [get_ports $scan_enable_port]

  # Group the ports by the limit entry that binds them
  set groups [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    foreach entry $port_limits {
      if {[string match [lindex $entry 0] $name]} {
        dict lappend groups $entry $port
        break
      }
    }
  }

  # Count the budgets from the clock at the block's clk pin plus the block's
  # mean insertion delay, which the integration notes give for each corner.
  # The block's own constraints count them from the mean clock arrival at its
  # registers, so an input arrives the budget plus the mean insertion after
  # the edge at the pin, and an output is required that much earlier.
  set clock_pin [get_pins u_block/$clock_name]
  dict for {entry members} $groups {
    lassign $entry pattern input_min input_max output_min output_max driver load
    set inputs {}
    set outputs {}
    foreach port $members {
      set direction [get_property $port direction]
      if {$direction eq "input"} {
        lappend inputs $port
      } elseif {$direction eq "output"} {
        lappend outputs $port
      }
    }
    if {[llength $inputs] > 0} {
      set_driving_cell -lib_cell $driver $inputs
      set data_inputs [lsearch -all -inline -not -exact $inputs [get_ports $clock_name]]
      if {[llength $data_inputs] > 0} {
        set_input_delay -clock $clock_name -reference_pin $clock_pin -max [expr {$input_max + $mean_insertion}] $data_inputs
        set_input_delay -clock $clock_name -reference_pin $clock_pin -min [expr {$input_min + $mean_insertion}] $data_inputs
      }
    }
    if {[llength $outputs] > 0} {
      set_load $load $outputs
      set_output_delay -clock $clock_name -reference_pin $clock_pin -max [expr {$output_max - $mean_insertion}] $outputs
      set_output_delay -clock $clock_name -reference_pin $clock_pin -min [expr {$output_min - $mean_insertion}] $outputs
    }
  }

  # Write the port slacks
  set handle [open $work/model_$corner.txt w]
  write_port_slacks $handle
  puts $handle end
  close $handle
  puts [format "check_views: %s model in a one-instance top, budgets from the clk pin plus %.1f ps" \
    $corner $mean_insertion]
  if {$failures > 0} {
    exit 1
  }
  exit 0
}

set failures 0
proc fail {message} {
  global failures
  puts "check_views: FAIL $message"
  incr failures
}

# Check that every view is there
foreach view [list $design.gds $design.lef $design.v $design.sdc $design.spef ${design}_ss.lib ${design}_ff.lib \
    ${design}_scan_chains.txt] {
  if {![file exists $views_dir/$view] || [file size $views_dir/$view] == 0} {
    fail "no view $views_dir/$view"
  }
}
if {$failures > 0} {
  exit 1
}
file mkdir $work

# Read the abstract's pins line by line, failing on anything unexpected
set pins [dict create]
set state top
set line_number 0
set unparsed 0
set handle [open $views_dir/$design.lef]
while {[gets $handle line] >= 0} {
  incr line_number
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq ""} {
    continue
  }
  switch -regexp -matchvar fields -- "$state $line" {
    {^top (VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;$} {}
    {^top UNITS$} {set state units}
    {^units DATABASE MICRONS \d+ ;$} {}
    {^units END UNITS$} {set state top}
    {^top MACRO (\S+)$} {
      set macro [lindex $fields 1]
      set state macro
    }
    {^macro (FOREIGN \S+ \S+ \S+|CLASS BLOCK|SYMMETRY [XYR90 ]+) ;$} {}
    {^macro SIZE ([\d.]+) BY ([\d.]+) ;$} {lassign $fields -> width height}
    {^macro PIN (\S+)$} {
      set pin [lindex $fields 1]
      if {[dict exists $pins $pin]} {
        fail "pin $pin appears twice in $design.lef"
      }
      dict set pins $pin {direction {} use {} shapes {}}
      set state pin
    }
    {^pin DIRECTION (\S+) ;$} {dict set pins $pin direction [lindex $fields 1]}
    {^pin USE (\S+) ;$} {dict set pins $pin use [lindex $fields 1]}
    {^pin PORT$} {set state port}
    {^port LAYER (\S+) ;$} {set layer [lindex $fields 1]}
    {^port RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;$} {
      dict with pins $pin {
        lappend shapes [list $layer {*}[lrange $fields 1 4]]
      }
    }
    {^port END$} {set state pin}
    {^pin END (\S+)$} {set state macro}
    {^macro OBS$} {set state obstruction}
    {^obstruction (LAYER \S+|RECT [-\d. ]+) ;$} {}
    {^obstruction END$} {set state macro}
    {^macro END (\S+)$} {set state top}
    {^top END LIBRARY$} {set state done}
    default {
      incr unparsed
      if {$unparsed <= 5} {
        fail "unparsed line $line_number of $design.lef: $line"
      }
    }
  }
}
close $handle
if {$unparsed > 5} {
  fail "[expr {$unparsed - 5}] more unparsed lines in $design.lef"
}
if {$state ne "done" || ![info exists width]} {
  fail "$design.lef ends before END LIBRARY or gives no SIZE"
}
if {$failures > 0} {
  exit 1
}
puts [format "check_views: %s.lef, %s of %.2f x %.2f um with %d pins" $design $macro $width $height [dict size $pins]]

# Hold each pin to its edge and layer, and the supply pins to their layer
set expected [list west $pins_west east $pins_east north $pins_north south $pins_south]
set layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal \
  north $pin_layer_vertical south $pin_layer_vertical]
set signal_count 0
dict for {pin properties} $pins {
  dict with properties {}
  if {[llength $shapes] == 0} {
    fail "pin $pin has no shape"
    continue
  }
  if {$use in {POWER GROUND}} {
    foreach shape $shapes {
      if {[lindex $shape 0] ne $supply_pin_layer} {
        fail "supply pin $pin has a shape on [lindex $shape 0], not $supply_pin_layer"
      }
    }
    continue
  }
  incr signal_count
  set want ""
  foreach {edge patterns} $expected {
    foreach pattern $patterns {
      if {$want eq "" && [string match $pattern $pin]} {
        set want $edge
      }
    }
  }
  if {$want eq ""} {
    fail "pin $pin matches no edge of the floorplan"
    continue
  }
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    set distances [dict create west $left east [expr {$width - $right}] south $bottom north [expr {$height - $top}]]
    set side west
    dict for {edge distance} $distances {
      if {$distance < [dict get $distances $side]} {
        set side $edge
      }
    }
    if {[dict get $distances $side] > 0.001} {
      fail "pin $pin sits [dict get $distances $side] um inside the $side edge"
    } elseif {$side ne $want} {
      fail "pin $pin is on the $side edge, not the $want edge"
    }
    if {$layer ne [dict get $layers $want]} {
      fail "pin $pin is on $layer, not [dict get $layers $want]"
    }
  }
}
puts "check_views: $signal_count signal pins checked for edge and layer"

# Write the one-instance top from the abstract's signal pins
set pin_failures $failures
set buses [dict create]
dict for {pin properties} $pins {
  if {[dict get $properties use] in {POWER GROUND}} {
    continue
  }
  if {![regexp {^([A-Za-z_]\w*)(?:\[(\d+)\])?$} $pin -> base index]} {
    fail "pin $pin has no Verilog name"
    continue
  }
  dict lappend buses $base [list $index [string tolower [dict get $properties direction]]]
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set indices [lmap bit $bits {lindex $bit 0}]
  set direction [lindex $bits 0 1]
  if {[llength [lsort -unique [lmap bit $bits {lindex $bit 1}]]] != 1} {
    fail "bus $base mixes directions"
  }
  if {$indices eq "{}"} {
    lappend declarations "  $direction $base;"
  } elseif {"" in $indices} {
    fail "pin $base is both a bus and a single pin"
  } else {
    set indices [lsort -integer $indices]
    if {[lindex $indices 0] != 0 || [lindex $indices end] != [llength $indices] - 1} {
      fail "bus $base has bits $indices"
    }
    lappend declarations "  $direction \[[lindex $indices end]:0\] $base;"
  }
  lappend connections "    .$base\($base\)"
}
set top_netlist $work/${design}_top.v
set handle [open $top_netlist w]
puts $handle "module ${design}_top ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle
puts "check_views: wrote $top_netlist"
if {$failures > $pin_failures} {
  exit 1
}

# Read a result file, failing on a line it does not expect
proc read_results {file} {
  set results [dict create ports {}]
  if {![file exists $file]} {
    fail "no results in $file"
    return $results
  }
  set handle [open $file]
  set complete 0
  set number {-?\d+(?:\.\d+)?}
  while {[gets $handle line] >= 0} {
    if {[regexp "^(mean_insertion|reference_spread|latest_arrival) ($number)\$" $line -> key value]} {
      dict set results $key $value
    } elseif {[regexp "^longest_port_path ($number) (\\S+)\$" $line -> value port]} {
      dict set results longest_port_path $value
      dict set results longest_port $port
    } elseif {[regexp "^port (\\S+) (input|output) ($number|none) ($number|none)\$" $line -> port direction setup hold]} {
      dict set results ports $port [list $direction $setup $hold]
    } elseif {$line eq "end"} {
      set complete 1
    } else {
      fail "unparsed line in $file: $line"
    }
  }
  close $handle
  if {!$complete} {
    fail "$file stops before its end"
  }
  return $results
}

# Run one step in a session of its own and pass on its own lines
proc run_step {step corner {mean_insertion 0}} {
  global views_dir database parasitics_dir work
  set status [catch {exec env VIEWS_STEP=$step VIEW_CORNER=$corner VIEWS_DIR=$views_dir VIEWS_DB=$database \
    VIEWS_PARASITICS=$parasitics_dir VIEWS_WORK=$work VIEWS_MEAN_INSERTION=$mean_insertion \
    openroad -no_init -no_splash -exit scripts/check_views.tcl 2>@1} output]
  foreach line [split $output \n] {
    if {[string match "check_views:*" $line] || [regexp {^Error|\[ERROR} $line]} {
      puts $line
    }
  }
  if {$status != 0} {
    fail "the $step session at $corner stopped with an error"
    return 0
  }
  return 1
}

# Time the flat block and then the model at each corner, and compare the ports.
# The model is written with the derates set aside and its checks are single
# values that no top-level derate reaches, so a port may differ from the flat
# block by the reference register's spread about the mean arrival, plus the
# derate on the port register's clock and on the path inside, plus 10 ps for
# the model's single check values, lumped pin loads and load tables.
set model_allowance 10.0
foreach corner $corners {
  puts "check_views: $corner flat block from $database"
  file delete -force $work/flat_$corner.txt $work/model_$corner.txt
  if {![run_step flat $corner]} {
    continue
  }
  set flat [read_results $work/flat_$corner.txt]
  if {![dict exists $flat mean_insertion] || ![dict exists $flat longest_port_path]} {
    fail "$corner flat results give no mean insertion or longest port path"
    continue
  }
  set mean_insertion [dict get $flat mean_insertion]
  puts "check_views: $corner model ${design}_$corner.lib"
  if {![run_step model $corner $mean_insertion]} {
    continue
  }
  set model [read_results $work/model_$corner.txt]

  set tolerance [expr {[dict get $flat reference_spread] +
    $ocv_derate * ([dict get $flat latest_arrival] + [dict get $flat longest_port_path]) + $model_allowance}]
  puts [format "check_views: %s mean insertion %.1f ps from the clk pin, reference spread %.1f ps, latest arrival %.1f ps, longest port path %.1f ps (%s)" \
    $corner $mean_insertion [dict get $flat reference_spread] [dict get $flat latest_arrival] \
    [dict get $flat longest_port_path] [dict get $flat longest_port]]
  puts [format "check_views: %s tolerance %.1f ps = %.1f + %.0f%% of (%.1f + %.1f) + %.0f" $corner $tolerance \
    [dict get $flat reference_spread] [expr {100 * $ocv_derate}] [dict get $flat latest_arrival] \
    [dict get $flat longest_port_path] $model_allowance]

  # Compare every port's setup and hold slack
  set flat_ports [dict get $flat ports]
  set model_ports [dict get $model ports]
  set compared 0
  set untimed 0
  set largest 0.0
  set largest_at none
  array unset worst
  set handle [open $work/compare_$corner.txt w]
  puts $handle [format "%-16s %-6s %10s %10s %10s" port check flat model difference]
  dict for {port flat_entry} $flat_ports {
    if {![dict exists $model_ports $port]} {
      fail "$corner port $port is not in the model"
      continue
    }
    set model_entry [dict get $model_ports $port]
    if {[lindex $flat_entry 0] ne [lindex $model_entry 0]} {
      fail "$corner port $port is an [lindex $flat_entry 0] of the block but an [lindex $model_entry 0] of the model"
      continue
    }
    foreach check {setup hold} index {1 2} {
      set flat_slack [lindex $flat_entry $index]
      set model_slack [lindex $model_entry $index]
      if {$flat_slack eq "none" && $model_slack eq "none"} {
        incr untimed
        continue
      }
      if {$flat_slack eq "none" || $model_slack eq "none"} {
        fail "$corner port $port $check is timed in only one of the block ($flat_slack) and the model ($model_slack)"
        continue
      }
      incr compared
      set difference [expr {$flat_slack - $model_slack}]
      puts $handle [format "%-16s %-6s %10.1f %10.1f %10.1f" $port $check $flat_slack $model_slack $difference]
      foreach source {flat model} slack [list $flat_slack $model_slack] {
        if {![info exists worst($source,$check)] || $slack < [lindex $worst($source,$check) 0]} {
          set worst($source,$check) [list $slack $port]
        }
      }
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set largest_at "$port $check"
      }
      if {abs($difference) > $tolerance} {
        fail [format "%s port %s %s slack %.1f ps in the model against %.1f ps in the block, %.1f ps apart" \
          $corner $port $check $model_slack $flat_slack $difference]
      }
    }
  }
  dict for {port model_entry} $model_ports {
    if {![dict exists $flat_ports $port]} {
      fail "$corner port $port of the model is not in the block"
    }
  }
  close $handle
  if {$compared == 0} {
    fail "$corner no port timed in both"
    continue
  }
  foreach source {flat model} label {"block" "model"} {
    puts [format "check_views: %s worst port slack in the %s: setup %.1f ps (%s), hold %.1f ps (%s)" $corner $label \
      {*}$worst($source,setup) {*}$worst($source,hold)]
  }
  puts [format "check_views: %s largest difference %.1f ps (%s) over %d port checks, %d untimed in both" \
    $corner $largest $largest_at $compared $untimed]
}

if {$failures > 0} {
  puts "check_views: FAIL, $failures failures"
  exit 1
}
puts "check_views: PASS"
