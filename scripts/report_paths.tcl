# Stall and credit path report

source flow/platform.tcl
set database [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$build_dir/6_final.spef"}]
set report [expr {[info exists ::env(PATHS_REPORT)] ? $::env(PATHS_REPORT) : "$build_dir/reports/paths_ss.txt"}]
puts "report_paths: reading $database and $spef"
read_db $database
read_spef -corner ss $spef
set ::clock_tree_built 1
source constraints/arbon_ekd_func.sdc
set_propagated_clock [all_clocks]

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
set out_register [registers {u_out.out_data*}]

# Report each path group at SS
file delete -force $report
proc section {report title} {
  set channel [open $report a]
  puts $channel "== $title"
  close $channel
}
section $report "stall registers to every clock-gate enable (SS, setup)"
report_checks -corner ss -path_delay max -from $stall -to $stall_gates -format end -group_path_count 5 >> $report
section $report "worst stall path in full"
report_checks -corner ss -path_delay max -from $stall -to $stall_gates -fields {fanout cap slew} >> $report
section $report "credit loop (SS, setup)"
report_checks -corner ss -path_delay max -from $credits -to $credits -fields {fanout} >> $report
section $report "SRAM read to output register (SS, setup)"
report_checks -corner ss -path_delay max -from [get_cells -quiet u_sram*] -to $out_register >> $report

# Fail on a negative slack in either loop
foreach {name from to} [list stall $stall $stall_gates credit $credits $credits] {
  set path [find_timing_paths -corner ss -path_delay max -from $from -to $to]
  if {[llength $path] == 0} {
    error "report_paths: no $name path found"
  }
  set slack [get_property [lindex $path 0] slack]
  puts [format "report_paths: %s path slack %.1f ps at SS" $name $slack]
  if {$slack < 0} {
    error "report_paths: the $name path misses one cycle"
  }
}
puts "report_paths: wrote $report"
