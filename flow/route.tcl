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

# Draw the M3 landing of each supply via stack 38 nm tall before routing. The
# M2 to M3 and M3 to M4 via arrays leave it 28 to 34 nm tall, which the
# design rule manual counts as a line end needing 25 nm to the side of a wire
# beside it, while the router's rules count only ends under 25 nm.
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
puts "route: $landings supply via landings on M3 drawn 38 nm tall"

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
