# Arbon-EKD detailed route

source flow/platform.tcl
source flow/stage_report.tcl
read_db $build_dir/6_grt.odb
prepare_design
set scan_enable_free 1
set ::clock_tree_built 1
source constraints/arbon_ekd_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  error "route: the database holds no global route"
}

# Route on the layers set above
set drc_report $build_dir/reports/6_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
set antennas [check_antennas -report_file $build_dir/reports/6_route_antennas.txt]

# Count the markers left by the router
set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $drc_report]]]
}

# Save the database and DEF before extraction, which drops the router's patches
set database [expr {$violations > 0 ? "6_route_failed" : "6_route"}]
write_db $build_dir/$database.odb
write_def $build_dir/$database.def

# Time the routed wires from the written SPEF, read into each corner. Timed
# straight after extraction, hold at FF read 30 ps worse than from the SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$database.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$database.spef
}
write_stage_summary 6_route "router violations" $violations "antenna violations" $antennas
if {$violations > 0} {
  error "route: $violations router violations remain"
}
