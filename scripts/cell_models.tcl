# Cell models for the own simulations

# Write Verilog models of the kit's LVT and SLVT cells from their Liberty
# functions into cells.v, and of the clock gates, which Yosys leaves out, into
# clock_gates.v. These models carry X through each gate as the Verilog
# operators do.
proc write_cell_models {work} {
  set libraries {}
  foreach vt {LVT SLVT} {
    lappend libraries {*}[kit_libs $vt SS]
  }
  set read_commands {}
  foreach library $libraries {
    lappend read_commands "read_liberty -ignore_miss_func $library"
  }
  exec yosys -q -p "[join $read_commands {; }]; write_verilog -noattr $work/cells.v"

  # Latch the enable while the clock is low
  set handle [open $work/clock_gates.v w]
  foreach library $libraries {
    foreach line [split [exec gzip -dcf $library] \n] {
      if {[regexp {^\s*cell \((ICG\w+)\)} $line -> cell]} {
        puts $handle "module $cell (input CLK, input ENA, input SE, output GCLK);"
        puts $handle "  reg enable;"
        puts $handle "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;"
        puts $handle "  assign GCLK = CLK & enable;"
        puts $handle "endmodule"
      }
    }
  }
  close $handle
}
