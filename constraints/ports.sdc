# Ports by interface

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Time a group of ports against a clock's mean register arrival
proc set_port_budget {clock budget ports} {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

if {$clock_mode eq "shift"} {
  # Shift budgets
  set desc_budget 16.0
  set weight_budget 16.0
  set antenna_budget 16.0
  set axi_budget 16.0
  set other_budget 16.0
} else {
  # Functional budgets
  set desc_budget 3.7
  set weight_budget 2.6
  set antenna_budget 3.0
  set axi_budget 6.7
  set other_budget 3.7
}

# Descriptor port
set_port_budget core_clk $desc_budget {desc_valid desc_ready desc_first desc_data[*]}

# Weight port
set_port_budget core_clk $weight_budget {wt_valid wt_ready wt_last wt_addr[*] wt_data[*]}

# Antenna stream
set_port_budget core_clk $antenna_budget {ant_valid ant_ready ant_data[*] ant_prb[*] ant_symbol[*] ant_subcarrier[*] ant_last}

# AXI4-Lite port
set_port_budget cfg_clk $axi_budget {s_axi_*}

# Test ports
# Chain 7 runs on cfg_clk, chains 0 to 6 on core_clk.
set_port_budget core_clk $other_budget {test_mode scan_en}
set_port_budget core_clk $other_budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set_port_budget core_clk $other_budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_port_budget cfg_clk $other_budget {scan_in[7] scan_out[7]}

# Resets
# Each reset is timed from its own clock like any other port, so that no endpoint is left unconstrained.
set_port_budget core_clk $other_budget core_rst_n
set_port_budget cfg_clk $other_budget cfg_rst_n

# Bound the core reset
# core_rst_n is asynchronous to core_clk. In functional mode it enters only the first stage of its reset_sync.
# In test modes it bypasses the synchronizer and reaches every register. The tester holds it steady for the
# cycles around a capture, so capture mode and the flow give it three periods; shift keeps one 40 ns period.
set_max_delay [expr {$reset_bound_periods * $core_clk_period}] -ignore_clock_latency -from [get_ports core_rst_n]

# Bound the configuration reset
# cfg_rst_n is asynchronous to cfg_clk in the same way, bounded by the same number of cfg_clk periods.
set_max_delay [expr {$reset_bound_periods * $cfg_clk_period}] -ignore_clock_latency -from [get_ports cfg_rst_n]

# Drop hold on both resets
# The synchronizer's two stages absorb any arrival time, so a hold bound on a raw reset means nothing.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
