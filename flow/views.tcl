# Arbon-EKD hand-off views

source flow/platform.tcl
read_db $build_dir/6_final.odb
prepare_design
set timing_view 1
set ::clock_tree_built 1
source constraints/arbon_ekd_func.sdc
set views_dir $build_dir/views
file mkdir $views_dir

# Time the final wires at this session's only corner
set corner [lindex $corners 0]
read_spef $build_dir/6_final.spef
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "views: wrote ${design}_$corner.lib"

# Write the abstract, netlist, constraints and parasitics once, with the slow view
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/$design.v
  write_sdc -no_timestamp $views_dir/$design.sdc
  file copy -force $build_dir/6_final.spef $views_dir/$design.spef
  file copy -force $build_dir/6_final.gds $views_dir/$design.gds
  puts "views: wrote $design.lef, .v, .sdc, .spef and .gds"
}
