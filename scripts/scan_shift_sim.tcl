# Scan shift simulation

source flow/platform.tcl
set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$build_dir/4_place.odb"}]
set work $build_dir/scan_sim
file mkdir $work
puts "scan_shift_sim: reading $database"
read_db $database
set block [ord::get_db_block]

# Write the netlist, unless one is given
if {[info exists ::env(SCAN_NETLIST)]} {
  set netlist $::env(SCAN_NETLIST)
} else {
  set netlist $work/netlist.v
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
}
puts "scan_shift_sim: netlist $netlist"

# Take the chain lengths that the stitch recorded in the database
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set property [odb::dbIntProperty_find $block "scan_chain_${chain}_length"]
  if {$property eq "NULL"} {
    error "scan_shift_sim: $database has no scan chain $chain"
  }
  lappend lengths [$property getValue]
}
set handle [open $work/scan_chains.svh w]
puts $handle "localparam int chain_length \[$scan_chain_count\] = '{[join $lengths {, }]};"
close $handle
puts "scan_shift_sim: chain lengths $lengths"

# Model the cells from their Liberty functions
source scripts/cell_models.tcl
write_cell_models $work

# Build the testbench
puts "scan_shift_sim: building with Verilator"
set build_start [clock seconds]
if {[catch {exec verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTITOP -Wno-PINMISSING -Wno-IMPLICIT \
    --timescale 1ns/1ps --top-module scan_shift_sim -Mdir $work/obj -I$work \
    scripts/scan_shift_sim.sv tb/fakeram_256x64.sv $work/cells.v $work/clock_gates.v $netlist \
    > $work/build.log 2>@1}]} {
  puts [exec tail -20 $work/build.log]
  puts "scan_shift_sim: FAIL, the testbench did not build"
  exit 1
}
puts "scan_shift_sim: built in [expr {[clock seconds] - $build_start}] s"

# Shift
if {[catch {exec $work/obj/Vscan_shift_sim >@ stdout 2>@ stderr}]} {
  puts "scan_shift_sim: FAIL"
  exit 1
}
