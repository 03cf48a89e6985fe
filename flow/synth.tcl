# Synthesis

yosys -import
source flow/settings.tcl
source $::env(TECH_DIR)/kit.tcl
source $::env(TECH_DIR)/cells.tcl

set run_dir $::env(RUN_DIR)
set lanes $::env(LANES)
set period_ps [expr {int(7.44 * 1000)}]
file mkdir $run_dir

# Read cells and macros as black boxes
foreach lib $kit_libs(slow) {
  read_liberty -lib $lib
}

# Read the RTL
set include_args {}
foreach folder $::env(RTL_INCLUDE) {
  lappend include_args -I$folder
}
foreach file $::env(RTL_FILES) {
  read_verilog {*}$include_args $file
}
chparam -set LANES $lanes $design_name
hierarchy -check -top $design_name

# Elaborate and flatten
synth -top $design_name -flatten -run :fine
synth -top $design_name -run fine:check

# Name every flop after its register
# Equivalence then matches registers by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops
set dont_use_args {}
foreach cell [concat $cells_dont_use $cells_synthesis_dont_use] {
  lappend dont_use_args -dont_use $cell
}
set slow_cells [lindex $kit_libs(slow) 0]
dfflibmap -liberty $slow_cells {*}$dont_use_args
opt

# Map logic for delay
# The delay script met the period where ABC's default one left logic 1.25 ns slow on this kit.
set constraints [open $run_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
setundef -zero
abc -script flow/abc_delay.script -liberty $slow_cells {*}$dont_use_args -constr $run_dir/abc.constr -D $period_ps

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[split $tie_high_pin /] -locell {*}[split $tie_low_pin /]
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Count cells
tee -q -o $run_dir/synth_stat.txt stat -liberty $slow_cells
set total [llength [tee -q -s result.string select -list t:sg13g2_*]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_* t:sg13g2_inv_*]]
set ties [llength [tee -q -s result.string select -list t:sg13g2_tiehi t:sg13g2_tielo]]
set flops [llength [tee -q -s result.string select -list t:sg13g2_df* t:sg13g2_sdf*]]
set macros [llength [tee -q -s result.string select -list t:RM_IHPSG13_*]]
set report [open $run_dir/synth_cells.txt w]
puts $report "lanes $lanes"
puts $report "cells $total"
puts $report "cells_without_buffers_and_ties [expr {$total - $buffers - $ties}]"
puts $report "buffers_and_inverters $buffers"
puts $report "ties $ties"
puts $report "flops $flops"
puts $report "macros $macros"
close $report
puts "synth: $total cells, [expr {$total - $buffers - $ties}] without buffers and ties, $flops flops, $macros macros"

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $run_dir/synth.v
