# Four-state reset simulation

source flow/platform.tcl
set database [expr {[info exists ::env(RESET_DB)] ? $::env(RESET_DB) : "$build_dir/6_final.odb"}]
set plusargs [expr {[info exists ::env(RESET_PLUSARGS)] ? $::env(RESET_PLUSARGS) : ""}]
set work $build_dir/reset_sim
file mkdir $work

# Write the netlist without the cells that have no logic
puts "reset_sim: reading $database"
read_db $database
set netlist $work/netlist.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist

# Model the cells from their Liberty functions
source scripts/cell_models.tcl
write_cell_models $work

# Build with Icarus, four-state
puts "reset_sim: building with Icarus"
if {[catch {exec iverilog -g2012 -s reset_sim -o $work/reset_sim.vvp \
    scripts/reset_sim.sv tb/fakeram_256x64.sv $work/cells.v $work/clock_gates.v $netlist \
    > $work/build.log 2>@1}]} {
  puts [exec tail -20 $work/build.log]
  puts "reset_sim: FAIL, the testbench did not build"
  exit 1
}

# Run, and pass only on the testbench's own PASS line
set log $work/run.log
catch {exec vvp -n $work/reset_sim.vvp {*}$plusargs > $log 2>@1}
puts [exec cat $log]
if {![regexp -line {^reset_sim: PASS$} [exec cat $log]]} {
  puts "reset_sim: FAIL"
  exit 1
}
