# Clocks

# Pick the periods for the mode
if {$clock_mode eq "shift"} {
  set core_clk_period 40.0
  set cfg_clk_period 40.0
} else {
  set core_clk_period 7.44
  set cfg_clk_period 14.88
}

# Create core_clk
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]

# Create cfg_clk on its own port, in phase with core_clk
# Both sources are ideal and start at time 0, so every second core_clk edge lines up with a cfg_clk edge.
create_clock -name cfg_clk -period $cfg_clk_period -waveform [list 0 [expr {$cfg_clk_period / 2}]] [get_ports cfg_clk]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Set uncertainty
# Before routing, a flow stage adds its written setup margin here through ::stage_setup_margin.
set setup_uncertainty 0.22
if {[info exists ::stage_setup_margin]} {
  set setup_uncertainty [expr {$setup_uncertainty + $::stage_setup_margin}]
}
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Set on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
