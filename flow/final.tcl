# Arbon-EKD fill and final database

source flow/platform.tcl
source flow/stage_report.tcl
read_db $build_dir/6_eco.odb
prepare_design
set scan_enable_free 1
set ::clock_tree_built 1
source constraints/arbon_ekd_func.sdc

# Fill every row and tie the fill to the supplies
filler_placement $fill_cells
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Check that the cells cover every row
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "final: rows %.2f um2, cells with fill %.2f um2" $row_area $cell_area]
if {abs($row_area - $cell_area) > 0.02} {
  error [format "final: %.2f um2 of the rows is left empty" [expr {$row_area - $cell_area}]]
}

# Save the database, DEF and netlist before extraction
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Extract once, and read the SPEF into each corner, as the route stage does
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
write_stage_summary 6_final
