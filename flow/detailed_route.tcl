# Detailed routing

source flow/common.tcl
source flow/backend.tcl
source flow/extract.tcl

set ::clock_tree_built 1
open_stage 6_grt
hold_scan_enable_at_launch
set block [ord::get_db_block]
file mkdir $run_dir/reports

# Route along the global guides on Metal2 to Metal5
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
detailed_route \
  -output_drc $run_dir/reports/drt_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Count the router's markers
set markers 0
if {[file exists $run_dir/reports/drt_drc.rpt]} {
  set in [open $run_dir/reports/drt_drc.rpt]
  foreach line [split [read $in] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $in
}
puts "route: $markers DRC markers after detailed routing"

# Check antennas on the routed wires
check_antennas -report_file $run_dir/reports/drt_antennas.rpt
connect_supplies

save_stage 7_route
if {$markers} {
  stage_fail "$markers DRC markers after detailed routing"
}

# Extract and report timing at both corners
# Extraction drops the router's patches, so it follows the saved database. The ECO stage reads these files.
extract_corners $run_dir/route_spef
report_setup "detailed route, extracted,"
report_hold "detailed route, extracted,"
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $run_dir/reports/drt_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} > $run_dir/reports/drt_paths.txt
stage_summary route $run_dir/reports/drt_summary.txt [list drc_markers $markers]
