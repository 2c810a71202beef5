# Arbon-EKD functional mode

source /opt/signoff/sdc.tcl

# Clock, 1,000 ps for releases 1.0 and 1.1 and 833 ps for the 1.2 GHz grade
if {![info exists clock_period_ps]} {
  set clock_period_ps 1000
}
create_clock -name clk -period $clock_period_ps [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its delays take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan enable
if {![info exists scan_enable_free] || !$scan_enable_free} {
  # Hold scan_en low: this mode is functional operation, and shift is timed in its own mode
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free so that shift paths through the clock gates get
  # hold repair, and scan_en's own hold is repaired here. It never switches at the
  # functional period, and sign-off's shift mode times its setup and hold at 10 ns.
  # Its setup at 1 ns would only size a needless fast tree to 12,800 scan enables.
  set_false_path -setup -from [get_ports scan_en]
}

# Port electrical environment. A timing view is written without the driving
# cell, which would otherwise count in every arc of the view.
if {![info exists timing_view] || !$timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Output stream
set_input_delay {*}$outside -max 350 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 350 [get_ports {out_valid out_data* out_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data* out_tag*}]

# Command stream
set_input_delay {*}$outside -max 450 [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$outside -max 450 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# AXI read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_input_delay {*}$outside -max 550 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 550 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Reset, status and scan
set other_inputs [get_ports {rst_n scan_en scan_in*}]
set other_outputs [get_ports {status_error scan_out*}]
set_input_delay {*}$outside -max 500 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 500 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
