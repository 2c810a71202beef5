# Vt mix check

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
puts "check_vt: reading $database"
read_db $database

# Count standard cells by Vt flavor, leaving out fill, taps and SRAMs
set counts [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
    puts "check_vt: FAIL [$inst getName] has an unknown cell [$master getName]"
    exit 1
  }
  dict incr counts $flavor
}
if {$cells == 0} {
  puts "check_vt: FAIL the database holds no standard cells"
  exit 1
}
dict for {flavor count} $counts {
  puts [format "check_vt: %-3s %6d cells (%.1f%%)" $flavor $count [expr {100.0 * $count / $cells}]]
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $slvt_limit_pct} {
  puts [format "check_vt: FAIL SLVT on %.1f%% of %d cells, over %.0f%%" $share $cells $slvt_limit_pct]
  exit 1
}
puts [format "check_vt: PASS SLVT on %.1f%% of %d cells, at most %.0f%%" $share $cells $slvt_limit_pct]
