# Global routing

source flow/common.tcl
source flow/backend.tcl
source scripts/clock_report.tcl

# Setup margin at global routing
# The router's guides fix the layers, and detailed routing adds detours and vias to them: 0.1 ns
# joins the setup uncertainty.
set ::clock_tree_built 1
set ::stage_setup_margin 0.1

open_stage 5_cts
hold_scan_enable_at_launch
set_stage_dont_use $cells_hold_cells
set block [ord::get_db_block]
file mkdir $run_dir/reports

# Route signals and clocks on Metal2 to Metal5
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
source $tech_dir/routing.tcl

# Route globally
# The stage stops on any overflow, and the congestion report names the crowded tiles.
global_route -congestion_iterations 50 -congestion_report_file $run_dir/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_setup "global route, before repair, $::stage_setup_margin ns margin,"
report_hold "global route, before repair,"

# Repair slew, capacitance, setup and hold on the routed wires
# The routes detour around the SRAMs and their pin channels, and a few one-drive gates then drive 0.1 pF
# with 2.5 ns slews that placement estimates did not show, so setup is repaired here.
global_route -start_incremental

# Balance the gated branches and cfg_clk again on the global routes
# The clock tree stage balanced them on placement estimates, and in run r13 routing spread the gated
# branches' means from 2.385 to 2.628 ns about the free flops' 2.470 ns.
# Nets that the balancing adds, removes or reconnects stay in the estimator's list of changed nets after a
# global-route estimate, and the next repair then stops on EST-0104. Each update therefore
# takes a placement estimate, which clears the list, before the global-route estimate.
set grt_update {estimate_parasitics -placement; estimate_parasitics -global_routing; sta::worst_slack_cmd max}
balance_gated_branches "global route" $grt_update
balance_cfg_clk "global route" $grt_update
trim_leaf_sizes "global route" $grt_update {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0.12 0.03

# Repair with a slew limit of 1 ns
# In run r15 the routed block's worst paths ran through single gates that drove 0.1 to 0.4 pF of long wire
# with slews of 1 to 2.4 ns, which the global-route estimate had read lighter. A tighter slew limit buffers
# such wires here, where the routes are known, so that the remaining estimate error costs little.
set_max_transition 1.0 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100

# Repair hold at both corners
# The slew repair above speeds up paths that the clock tree stage had repaired, so hold is repaired again
# here, where the routes are known. The margins come from the per-endpoint hold slack moves between the
# global routes and the routed, extracted block of run r19 (make hold-margin). Paths between the two clocks
# lost the most there, so they carry a margin of their own, set as extra hold uncertainty for the repair.
set hold_margin 0.05
set crossing_margin 0.13
set hold_uncertainty 0.05
set crossing_uncertainty [expr {$hold_uncertainty + max(0.0, $crossing_margin - $hold_margin)}]
set_clock_uncertainty -hold $crossing_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold $crossing_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk]
estimate_parasitics -global_routing
report_hold "global route, before hold repair, with the crossing margin,"
unset_dont_use $cells_hold_cells
repair_timing -hold -hold_margin $hold_margin
set_stage_dont_use $cells_hold_cells
set_clock_uncertainty -hold $hold_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk]
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $run_dir/reports/grt_incremental_congestion.rpt

# Repair antennas
# Diodes are placed beside the gates of long nets and the router mends the guides around them.
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
connect_supplies
check_antennas -report_file $run_dir/reports/grt_antennas.rpt
check_placement

# Report timing with global-route parasitics
estimate_parasitics -global_routing
lassign [report_setup "global route, $::stage_setup_margin ns margin,"] wns tns
report_hold "global route,"
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $run_dir/reports/grt_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} > $run_dir/reports/grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/reports/grt_electrical.txt
clock_report $run_dir/reports/grt_clock.txt
set ::stage_setup_margin 0.0
read_tree_constraints
estimate_parasitics -global_routing
stage_summary global_route $run_dir/reports/grt_summary.txt [list overflow 0]

save_stage 6_grt
