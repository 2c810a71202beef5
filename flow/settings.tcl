# Arbon-EKD flow settings

set design arbon_ekd
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Libraries
proc kit_libs {vt corner} {
  global lib_dir
  set date [dict create SEQ 220123 AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120]
  set files {}
  dict for {group stamp} $date {
    set name $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib
    if {[file exists $name]} {
      lappend files $name
    } else {
      lappend files $name.gz
    }
  }
  return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram_256x64
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib

# Clock period of the functional mode
set clock_period_ps 1000

# Synthesis
set synth_vt LVT
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set synth_delay_target_ps 1000
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# Floorplan
set core_aspect 1.5
set core_utilization 0.54
set core_size {}
set core_margin 2.16
set sram_band_width 100.0
set sram_channel 12.0
set sram_halo 1.08
set pins_west {axi_*}
set pins_east {out_*}
set pins_north {cmd_*}
set pins_south {clk rst_n status_* scan_*}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set supply_pin_layer M9
set rail_pitch 0.54
set strap_pitch 5.4
set mesh_pitch 21.6

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 8
set scan_flop_pattern {^DFFHQN(x\d)(_ASAP7_75t_\w+)$}
set scan_sequential_cells {DFF* DHL* DLL* SDFL*}
# Each chain snakes through its strip in an even number of columns, so it
# starts and ends at the south edge, where the scan ports are
set scan_strip_columns 2

# Placement and repair
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set tie_separation 0.0
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}
set setup_margin 0.0
set hold_margin 10.0
set hold_cells {HB*_ASAP7_75t_L}

# Clock tree
# The tree is built in SLVT: in LVT the farthest register sat 387 ps from the
# clock pin at SS against a cap of 350 ps. It adds well under 1% of cells to the
# SLVT share.
set clock_gate_tree_cell ICGx2_ASAP7_75t_SL
set sram_clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_leaf_offset_limit 20.0
# A gated subtree's root buffer farther than this from its gate (um) is moved
# beside it; empty leaves the roots where the tree builder put them
set clock_gate_root_offset_limit {}
# A leaf's loads farther than this from it (um) get a copy of the leaf
# buffer; empty leaves every load on its leaf
set clock_leaf_sink_limit {}
# With 1, the tree builder's dummy loads are left out of the leaf moves and
# placed beside their leaf buffer afterwards
set clock_dummy_loads_at_leaf 0
set clock_insertion_limit_ps 350.0
set clock_skew_limit_ps 80.0

# Routing
set routing_adjustment 0.25
set route_end_iteration 30
# The timing ECO passes a routed block through when its setup and hold
# slacks reach these floors (ps), and otherwise repairs setup with its own
# margin
set eco_pass_setup 0.0
set eco_pass_hold 0.0
set eco_setup_margin 0.0
# and first sets the delay cells on port inputs short of setup (1)
set eco_trim_port_hold 0
# and splits the nets over their slew limit behind a buffer of this cell (1)
set eco_split_slow_nets 0
set split_cell BUFx4_ASAP7_75t_L
# Window (ps) around the mean clock arrival for the first and last flop of
# each scan chain, or 0 to leave the chains as stitched
set eco_chain_head_window 0.0
# The timing ECO routes the whole block again from its global routes (full),
# or only the nets that it touched, with the others free (open)
set eco_route_mode full

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Vt mix, the specification's share of SLVT cells
set slvt_limit_pct 28.0

# Speed grade, such as FLOW_GRADE=flow/grade_1g2.tcl, whose settings replace
# the ones above
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source $::env(FLOW_GRADE)
}
