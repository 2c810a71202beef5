# Arbon-EKD placement report

file mkdir $build_dir/reports
set report $build_dir/reports/4_place_timing.txt

# Name the path groups that the timing plan expects to bind
set icg_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set sram_cells [get_cells -filter "ref_name == $sram_master"]
set groups [list \
  "Keccak round"            [list -to [get_cells g_lane*u_expander.g_state*.lane*]] \
  "stall to clock gates"    [list -from [get_cells u_out.freeze*] -to $icg_enables] \
  "credit loop"             [list -from [get_cells u_fetch.credits*] -to [get_cells u_fetch.*]] \
  "compare and push"        [list -from [get_cells g_lane*u_sampler.*] -to [get_cells g_lane*u_sampler.*]] \
  "SRAM read to output"     [list -from $sram_cells -to [get_cells u_out.*]] \
  "input ports"             [list -from [all_inputs -no_clocks]] \
  "output ports"            [list -to [all_outputs]] \
]

# Write the worst path of each group at SS
set handle [open $report w]
puts $handle [format "%-24s %10s  %s" group "slack (ps)" "endpoint"]
foreach {name selection} $groups {
  set paths [find_timing_paths {*}$selection -path_delay max -scenes ss -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $handle [format "%-24s %10s  %s" $name - "no path matched"]
    continue
  }
  set path [lindex $paths 0]
  puts $handle [format "%-24s %10s  %s" $name [sta::format_time [$path slack] 1] [get_full_name [$path pin]]]
}
close $handle
foreach {name selection} $groups {
  report_checks {*}$selection -path_delay max -scenes ss -format full_clock -digits 1 >> $report
}

# Summarize slack, hold and utilization
set summary $build_dir/reports/4_place_summary.txt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_checks -path_delay max -scenes ss -format end -group_path_count 5 -digits 1 >> $summary
report_checks -path_delay min -scenes ff -format end -group_path_count 5 -digits 1 >> $summary
set slvt 0
set cells 0
set used_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set handle [open $summary a]
puts $handle [format "placed cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $handle [format "core %.2f x %.2f um, utilization %.1f%% with taps and SRAMs" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] [expr {100.0 * $used_area / $core_area}]]
close $handle
puts [exec cat $report]
puts [exec cat $summary]
