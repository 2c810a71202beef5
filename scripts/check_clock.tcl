# Clock insertion delay and skew check

source flow/settings.tcl
source scripts/corner_views.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/6_final.spef"}]
set modes {func shift}
set corners {SS TT FF}

# Run one session for each mode and corner, since a session holds one corner's views
if {![info exists ::env(CHECK_CORNER)]} {
  set failures 0
  set rows {}
  foreach mode $modes {
    foreach corner $corners {
      puts "check_clock: $mode at $corner"
      set status [catch {exec env CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_DB=$database CHECK_SPEF=$parasitics \
        openroad -no_init -no_splash -exit scripts/check_clock.tcl 2>@1} output]
      set figures [dict create]
      foreach line [split $output \n] {
        if {[string match "check_clock:*" $line]} {
          puts $line
        }
        if {[regexp {^check_clock: \S+ \S+: (\d+) sinks, insertion ([\d.]+) ps} $line -> sinks insertion]} {
          dict set figures sinks $sinks
          dict set figures insertion $insertion
        } elseif {[regexp {^check_clock: \S+ \S+: earliest ([\d.]+) ps at \S+, skew ([\d.]+) ps} $line -> earliest skew]} {
          dict set figures earliest $earliest
          dict set figures skew $skew
        } elseif {[regexp {^check_clock: \S+ \S+: clock-pin slew ([\d.]+) ps} $line -> slew]} {
          dict set figures slew $slew
        }
      }
      if {[dict size $figures] != 5} {
        puts "check_clock: FAIL $mode at $corner gave no complete set of figures"
        incr failures
        continue
      }
      if {$status != 0} {
        incr failures
      }
      lappend rows [list $mode $corner {*}[lmap key {sinks insertion earliest skew slew} {dict get $figures $key}]]
    }
  }

  # Write the latency report
  set report $build_dir/reports/clock_latency.txt
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle "Clock latency of clk, written by scripts/check_clock.tcl from $database with $parasitics"
  puts $handle ""
  puts $handle "Insertion is the latest rising clock arrival at a register or SRAM clock pin, earliest the first,"
  puts $handle "and skew their difference. The slew is the largest at those pins. All figures are in ps."
  puts $handle [format "Limits: insertion %.0f ps and skew %.0f ps at every corner." $clock_insertion_limit_ps $clock_skew_limit_ps]
  puts $handle ""
  puts $handle [format "%-6s %-6s %6s %10s %9s %6s %15s" mode corner sinks insertion earliest skew "clock-pin slew"]
  foreach row $rows {
    puts $handle [format "%-6s %-6s %6d %10.1f %9.1f %6.1f %15.1f" {*}$row]
  }
  puts $handle ""
  if {$failures > 0} {
    puts $handle "FAIL in $failures of [expr {[llength $modes] * [llength $corners]}] mode and corner runs"
  } else {
    puts $handle "PASS"
  }
  close $handle
  puts "check_clock: wrote $report"

  if {$failures > 0} {
    puts "check_clock: FAIL in $failures of [expr {[llength $modes] * [llength $corners]}] mode and corner runs"
    exit 1
  }
  puts "check_clock: PASS"
  exit 0
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label "check_clock: $mode $corner"

# Read the views of this corner alone
set_thread_count 1
read_corner_views $corner
read_db $database
if {![file exists $parasitics]} {
  puts "$label FAIL no parasitics in $parasitics"
  exit 1
}
read_spef $parasitics

# Read the mode's constraints as sign-off does, with the tree built
set ::clock_tree_built 1
set sdc constraints/arbon_ekd_$mode.sdc
source $sdc
set_propagated_clock [all_clocks]

# Take the rising-edge arrival at every register and SRAM clock pin, once the
# arrivals have been computed
report_worst_slack -max
set arrivals {}
set missing 0
foreach pin [all_registers -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    incr missing
    continue
  }
  lappend arrivals [list [sta::time_sta_ui [$path arrival]] [get_full_name $pin]]
}
if {$missing > 0 || [llength $arrivals] == 0} {
  puts "$label FAIL $missing of [expr {$missing + [llength $arrivals]}] clock pins have no clock arrival"
  exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "%s: %d sinks, insertion %.1f ps at %s" $label [llength $arrivals] $latest $latest_pin]
puts [format "%s: earliest %.1f ps at %s, skew %.1f ps" $label $earliest $earliest_pin $skew]

# Take the largest slew at the same clock pins
set slowest 0.0
set slowest_pin none
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
puts [format "%s: clock-pin slew %.1f ps at %s" $label $slowest $slowest_pin]
set failures 0
if {$latest > $clock_insertion_limit_ps} {
  puts [format "%s FAIL insertion %.1f ps is over %.0f ps" $label $latest $clock_insertion_limit_ps]
  incr failures
}
if {$skew > $clock_skew_limit_ps} {
  puts [format "%s FAIL skew %.1f ps is over %.0f ps" $label $skew $clock_skew_limit_ps]
  incr failures
}

# Check the clock tree slew only where the constraints limit it
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} [exec cat $sdc]]} {
  set slew_violations 0
  foreach line [split [report_check_types -max_slew -violators] \n] {
    if {[string match *VIOLATED* $line]} {
      incr slew_violations
    }
  }
  puts "$label: $slew_violations clock and data pins over their slew limit"
  if {$slew_violations > 0} {
    puts "$label FAIL $slew_violations pins over their slew limit"
    incr failures
  }
} else {
  puts "$label: $sdc sets no clock path slew limit"
}

if {$failures > 0} {
  exit 1
}
puts "$label PASS"
