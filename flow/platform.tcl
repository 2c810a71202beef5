# ASAP7 views and corners

source flow/settings.tcl
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

# Read LEF
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef

# Read Liberty, cells first so that times are in ps and loads in fF. A timing
# view is written in a session that holds its own corner alone, because with
# both loaded the fast view takes the slow clock-to-output.
set corners [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach lib [kit_libs $vt $kit_corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
  read_liberty -corner $corner $sram_lib
}

# Set wire models and cell choices once the design is loaded
proc prepare_design {} {
  global platform_dir repair_dont_use
  set_dont_use [concat $repair_dont_use {*_ASAP7_75t_R}]
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer M5
}

# Repair hold with the kit's delay cells, which every other repair leaves
# alone. An HB4xp67 gives about twice the delay of a BUFx2 for 1.4 times its
# area, and most hold repair sits on the SRAM inputs, whose hold time is 50 ps.
proc repair_hold {} {
  global hold_cells hold_margin
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells $hold_cells]
}
