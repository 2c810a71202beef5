# Stall, credit and scan enable path report

source flow/settings.tcl
set database [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$build_dir/6_final.odb"}]
set parasitics_dir [expr {[info exists ::env(PATHS_PARASITICS)] ? $::env(PATHS_PARASITICS) :
  "[file dirname $build_dir]/signoff/$design/parasitics"}]
set reports_dir [expr {[info exists ::env(PATHS_REPORTS)] ? $::env(PATHS_REPORTS) : "$build_dir/reports"}]
set shift_sdc [expr {[info exists ::env(PATHS_SHIFT_SDC)] ? $::env(PATHS_SHIFT_SDC) : "constraints/arbon_ekd_shift.sdc"}]
set sessions {func ss func ff shift ss shift ff}

# Run each mode and corner in a session that holds its own corner
if {![info exists ::env(PATHS_CORNER)]} {
  set failures 0
  foreach {mode corner} $sessions {
    puts "report_paths: $mode mode at [string toupper $corner]"
    set status [catch {exec env PATHS_MODE=$mode PATHS_CORNER=$corner VIEW_CORNER=$corner PATHS_DB=$database \
      PATHS_PARASITICS=$parasitics_dir PATHS_REPORTS=$reports_dir PATHS_SHIFT_SDC=$shift_sdc \
      openroad -no_init -no_splash -exit scripts/report_paths.tcl 2>@1} output]
    foreach line [split $output \n] {
      if {[string match "report_paths:*" $line] || [regexp {^Error|\[ERROR} $line]} {
        puts $line
      }
    }
    if {$status != 0} {
      incr failures
    }
  }
  if {$failures > 0} {
    puts "report_paths: FAIL in $failures of [expr {[llength $sessions] / 2}] sessions"
    exit 1
  }
  puts "report_paths: PASS"
  exit 0
}
proc section {report title} {
  set channel [open $report a]
  puts $channel "== $title"
  close $channel
}

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set check [dict get {ss setup ff hold} $corner]
set delay [expr {$check eq "setup" ? "max" : "min"}]
set label "[string toupper $corner], $check"

# Read the final layout with this corner's parasitics
source flow/platform.tcl
set spef $parasitics_dir/[string toupper $corner].spef
puts "report_paths: reading $database and $spef"
if {![file exists $spef]} {
  puts "report_paths: FAIL no parasitics in $spef"
  exit 1
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
if {$mode eq "shift"} {
  puts "report_paths: reading $shift_sdc"
  source $shift_sdc
} else {
  source constraints/arbon_ekd_func.sdc
}
set_propagated_clock [all_clocks]
file mkdir $reports_dir

# In shift mode, time scan_en into each kind of load, setup and hold
if {$mode eq "shift"} {
  set scan_enable [get_ports scan_en]
  set kinds [list \
    "scan flop SE" [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"] \
    "clock-gate SE" [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"] \
    "SRAM ce_in" [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name == fakeram_256x64"] -filter "lib_pin_name == ce_in"]]
  set report $reports_dir/paths_shift_$corner.txt
  set handle [open $report w]
  puts $handle "scan_en paths, setup and hold at [string toupper $corner], shift mode with propagated clock, from $database and $spef"
  puts $handle ""
  close $handle
  set failures 0
  foreach {kind pins} $kinds {
    if {[llength $pins] == 0} {
      puts "report_paths: FAIL no $kind pin in the layout"
      incr failures
      continue
    }
    foreach path_delay {max min} {
      set name [expr {$path_delay eq "max" ? "setup" : "hold"}]
      set path [find_timing_paths -path_delay $path_delay -from $scan_enable -to $pins]
      if {[llength $path] == 0} {
        puts "report_paths: FAIL no $name path from scan_en to the [llength $pins] $kind pins at [string toupper $corner]"
        incr failures
        continue
      }
      set slack [get_property [lindex $path 0] slack]
      puts [format "report_paths: scan_en to %d %s pins, %s slack %.1f ps at %s" \
        [llength $pins] $kind $name $slack [string toupper $corner]]
      section $report "scan_en to $kind pins, $name at [string toupper $corner]"
      report_checks -path_delay $path_delay -from $scan_enable -to $pins -fields {fanout slew} >> $report
      if {$slack < 0} {
        puts "report_paths: FAIL scan_en misses its $name check into the $kind pins at [string toupper $corner]"
        incr failures
      }
    }
  }
  puts "report_paths: wrote $report"
  exit [expr {$failures > 0}]
}

# Collect the start and end points by register name
proc registers {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] == 0} {
    error "report_paths: no register matches $pattern"
  }
  return $found
}
set stall [registers {u_out.freeze*}]
set stall_gates [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *] -filter "lib_pin_name == ENA"]
set credits [registers {u_fetch.credits*}]

# End the credit loop on the data pins, because in functional mode the timer
# still checks each scan link from one credit register into the next one's SI
set credit_inputs [get_pins -of_objects $credits -filter "lib_pin_name == D"]
set out_register [registers {u_out.out_data*}]

# Report each path group
set report $reports_dir/paths_$corner.txt
set handle [open $report w]
puts $handle "Stall and credit paths, $check at [string toupper $corner], func mode with propagated clock, from $database and $spef"
puts $handle ""
close $handle
section $report "stall registers to every clock-gate enable ($label)"
report_checks -path_delay $delay -from $stall -to $stall_gates -format end -group_path_count 5 >> $report
section $report "worst stall path in full"
report_checks -path_delay $delay -from $stall -to $stall_gates -fields {fanout cap slew} >> $report
section $report "credit loop ($label)"
report_checks -path_delay $delay -from $credits -to $credit_inputs -fields {fanout} >> $report
section $report "SRAM read to output register ($label)"
report_checks -path_delay $delay -from [get_cells -quiet u_sram*] -to $out_register >> $report

# Fail on a negative slack in either loop
set failures 0
foreach {name from to} [list stall $stall $stall_gates credit $credits $credit_inputs] {
  set path [find_timing_paths -path_delay $delay -from $from -to $to]
  if {[llength $path] == 0} {
    error "report_paths: no $name path found"
  }
  set slack [get_property [lindex $path 0] slack]
  puts [format "report_paths: %s path %s slack %.1f ps at %s" $name $check $slack [string toupper $corner]]
  if {$slack < 0} {
    puts "report_paths: FAIL the $name path misses its $check check at [string toupper $corner]"
    incr failures
  }
}
puts "report_paths: wrote $report"
if {$failures > 0} {
  exit 1
}
