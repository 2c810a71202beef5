# Grade command decoder proof

# Prove the grade's command decoder equal to release 1.1's, register for
# register. The patch rewrites enables only, so a combinational proof over
# matched registers covers it.
set release build/arbon_ekd_eco/src/rtl
set grade [expr {[info exists ::env(PROVE_GRADE_RTL)] ? $::env(PROVE_GRADE_RTL) : "build/arbon_ekd_1g2/src/rtl"}]

# Read each version as a flat module of its own, with a model of the kit's
# clock gate
yosys read_verilog -sv grade/icg_model.v
foreach {name folder} [list release $release grade $grade] {
  yosys read_slang $folder/ekd_pkg.sv $folder/ekd_clock_gate.sv $folder/ekd_queue.sv $folder/ekd_cmd.sv \
    --top ekd_cmd
  yosys proc
  yosys flatten ekd_cmd
  yosys rename ekd_cmd ekd_cmd_$name
}

# Match the registers by name and prove every output and next state
yosys opt_clean
yosys equiv_make ekd_cmd_release ekd_cmd_grade equiv
yosys hierarchy -top equiv
yosys equiv_simple -undef
yosys equiv_induct -undef
yosys equiv_status -assert
puts "prove_rtl: PASS the grade's command decoder equals release 1.1's"
