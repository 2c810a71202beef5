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

# Draw the M3 landing of each supply via stack 38 nm tall. The M2 to M3 and
# M3 to M4 via arrays leave it 28 to 34 nm tall, which the design rule manual
# counts as a line end needing 25 nm to the side of a wire beside it, while
# the router's rules count only ends under 25 nm and leave 21 nm there.
set block [ord::get_db_block]
set m3 [[ord::get_db_tech] findLayer M3]
set side_length [ord::microns_to_dbu 0.037]
set half_height [ord::microns_to_dbu 0.019]
set landings 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set stacks {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      set boxes [expr {$via eq "NULL" ? [[$sbox getTechVia] getBoxes] : [$via getBoxes]}]
      lassign [$sbox getViaXY] x y
      foreach box $boxes {
        if {[$box getTechLayer] ne $m3} {
          continue
        }
        set edges [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {[dict exists $stacks "$x $y"]} {
          lassign [dict get $stacks "$x $y"] left bottom right top
          lassign $edges x1 y1 x2 y2
          set edges [list [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
        }
        dict set stacks "$x $y" $edges
      }
    }
    dict for {origin edges} $stacks {
      lassign $edges left bottom right top
      if {$top - $bottom >= $side_length} {
        continue
      }
      set centre [expr {($bottom + $top) / 2}]
      odb::dbSBox_create $swire $m3 $left [expr {$centre - $half_height}] $right [expr {$centre + $half_height}] STRIPE
      incr landings
    }
  }
}
puts "final: $landings supply via landings on M3 drawn 38 nm tall"

# Check that the cells cover every row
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
