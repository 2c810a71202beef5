# Arbon-EKD placement

source flow/platform.tcl
read_db $build_dir/3_pdn.odb
prepare_design

# Swap the flops for scan flops before placement sees them
source flow/scan_swap.tcl

set scan_enable_free 1
source constraints/arbon_ekd_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check the constraints before spending time on placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops]} {
  error "place: the constraints leave paths or registers untimed"
}

# Place
global_placement -timing_driven -density $place_density

# Stitch the chains along the placement
source flow/scan_stitch.tcl

# Give each constant input its own tie cell beside it. Synthesis leaves one
# tie of each kind, whose long nets broke the slew limit at sign-off.
foreach tie [list $tie_low $tie_high] {
  lassign $tie tie_cell tie_port
  set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $tie_library/$tie_cell/$tie_port
}
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design

# Legalize, repair setup at both corners, and legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/4_place.odb
source flow/place_report.tcl
