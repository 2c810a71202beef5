# Arbon-EKD synthesis

yosys -import
source flow/settings.tcl

# Unpack the gzipped Liberty files and keep the AO library first, because ABC
# crashed on the library that Yosys merged from them otherwise
file mkdir $build_dir/lib
set logic_libs {}
foreach lib [kit_libs $synth_vt SS] {
  if {[file extension $lib] eq ".gz"} {
    set plain $build_dir/lib/[file rootname [file tail $lib]]
    exec gzip -dc $lib > $plain
    set lib $plain
  }
  lappend logic_libs $lib
}
set seq_lib [lindex $logic_libs 0]
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib [lrange $logic_libs 1 end] {
  lappend liberty_args -liberty $lib
}
set stat_args [list -liberty $seq_lib {*}$liberty_args -liberty $sram_lib]

# Read cells and SRAM as black boxes
foreach lib [concat $logic_libs [list $sram_lib]] {
  read_liberty -lib $lib
}

# Elaborate the RTL
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Map to generic cells, keeping the units
synth -top $design -noabc

# Name each flop after the register it holds
splitnets
yosys rename -wire {t:$_*DFF*}

# Turn reset-over-enable flops into enable-over-reset ones whose enable is
# (enable | reset), so the reset opens the clock gate and still wins.
dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFFE_??_} 01 -cell {$_SDFF_???_} 01 -cell {$_SDFFCE_????_} 01
opt_merge
opt_clean

# Gate register groups that share an enable
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Map flops and logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
set constraint_file [file normalize $build_dir/abc.constr]
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
abc -D $synth_delay_target_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
setundef -zero
opt_clean -purge

# Count cells by unit, adding up each unit's own modules
tee -q -o $build_dir/synth_units.txt stat {*}$stat_args
set unit_cells [dict create]
set unit ""
set handle [open $build_dir/synth_units.txt]
while {[gets $handle line] >= 0} {
  if {[regexp {^=== (\S+) ===$} $line -> module]} {
    set unit top
    regexp {\$arbon_ekd\.((?:g_\w+\[\d+\]\.)?u_[a-z_]+)} $module -> unit
  } elseif {$unit ne "" && [regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
    dict incr unit_cells $unit $count
    set unit ""
  }
}
close $handle
set handle [open $build_dir/synth_units_summary.txt w]
dict for {unit count} [lsort -stride 2 -index 0 $unit_cells] {
  puts $handle [format "%-24s %7d" $unit $count]
}
close $handle

# Flatten and finish
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge
check -assert -mapped
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
