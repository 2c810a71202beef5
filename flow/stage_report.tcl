# Arbon-EKD stage summary

# Write slack, clock, overflow, DRC, cell and utilization figures of one stage
proc write_stage_summary {stage args} {
  global build_dir
  file mkdir $build_dir/reports
  set summary $build_dir/reports/${stage}_summary.txt
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  set handle [open $summary w]
  puts $handle "$stage"
  puts $handle [format "setup WNS at SS %s ps, TNS %s ps" \
    [sta::format_time [sta::worst_slack_scene $ss max] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $ss max] 1]]
  puts $handle [format "hold WNS at FF %s ps, TNS %s ps" \
    [sta::format_time [sta::worst_slack_scene $ff min] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $ff min] 1]]
  puts $handle [format "hold WNS at SS %s ps" [sta::format_time [sta::worst_slack_scene $ss min] 1]]

  # Count cells, SLVT cells, fill and utilization
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set fill 0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] in {CORE_SPACER}} {
      incr fill
      continue
    }
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  puts $handle [format "cells %d, SLVT %d (%.1f%%), fill %d" $cells $slvt [expr {100.0 * $slvt / $cells}] $fill]
  puts $handle [format "utilization %.1f%% with taps and SRAMs" [expr {100.0 * $used_area / $core_area}]]
  foreach {name value} $args {
    puts $handle "$name $value"
  }
  close $handle

  # Append the worst paths at SS and FF and the clock skew
  report_checks -path_delay max -scenes ss -format end -group_path_count 5 -digits 1 >> $summary
  report_checks -path_delay min -scenes ff -format end -group_path_count 5 -digits 1 >> $summary
  report_clock_skew -setup -scenes ss -digits 1 >> $summary
  report_checks -path_delay max -scenes ss -format full_clock -digits 1 > $build_dir/reports/${stage}_setup.txt
  report_checks -path_delay min -scenes ff -format full_clock -digits 1 > $build_dir/reports/${stage}_hold.txt
  puts [exec cat $summary]
}
