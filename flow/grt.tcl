# Arbon-EKD global route

source flow/platform.tcl
source flow/stage_report.tcl
read_db $build_dir/5_cts.odb
prepare_design
set scan_enable_free 1
set ::clock_tree_built 1
source constraints/arbon_ekd_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Route, and keep the failed database for the congestion map
set congestion_report $build_dir/reports/6_grt_congestion.rpt
file delete -force $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  write_db $build_dir/6_grt_failed.odb
  error "grt: $message"
}

# Repair slew and capacitance on the routed wires, then rebuild the touched routes.
# Extracted wires after detailed routing gave up to 7% more slew than these
# estimates (342 ps against the 320 ps limit on a 55-load net), and later two
# nets that this repair had left 15% inside the limit came out at 338 ps, so
# the repair aims 25% inside the slew limit.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Repair setup and hold on the routed wires
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

# Check antennas; the kit's technology LEF has no antenna rules, so none are expected
set antennas [check_antennas -report_file $build_dir/reports/6_grt_antennas.txt]
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  set antennas [check_antennas -report_file $build_dir/reports/6_grt_antennas.txt]
}

# Count congestion markers; a clean route writes none
set overflow 0
if {[file exists $congestion_report]} {
  set overflow [llength [regexp -all -inline -line {^\s*violation type} [exec cat $congestion_report]]]
}
if {$overflow > 0} {
  write_db $build_dir/6_grt_failed.odb
  error "grt: $overflow congested places remain"
}

estimate_parasitics -global_routing
write_db $build_dir/6_grt.odb
write_stage_summary 6_grt overflow $overflow "antenna violations" $antennas
