# Clock insertion delay and skew check

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build_dir/6_final.spef"}]
set modes {func shift}
set corners {SS TT FF}

# Run one session for each mode and corner, since a session holds one corner's views
if {![info exists ::env(CHECK_CORNER)]} {
  set failures 0
  foreach mode $modes {
    foreach corner $corners {
      puts "check_clock: $mode at $corner"
      set status [catch {exec env CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_DB=$database CHECK_SPEF=$parasitics \
        openroad -no_init -no_splash -exit scripts/check_clock.tcl 2>@1} output]
      foreach line [split $output \n] {
        if {[string match "check_clock:*" $line]} {
          puts $line
        }
      }
      if {$status != 0} {
        incr failures
      }
    }
  }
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
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach vt {LVT SLVT} {
  foreach lib [kit_libs $vt $corner] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $sram_lib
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

# Shift holds scan_en at 1, and OpenSTA passes no edge through a clock gate whose
# test enable is held at 1. Lift that case analysis so the gated sinks keep their
# arrivals, which do not depend on the enable.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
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
