# Layer RC correlation

source flow/common.tcl
source flow/backend.tcl
source scripts/clock_report.tcl

set routed_db $::env(ROUTED_DB)
set fit_dir $::env(RC_FIT_DIR)
set fit_file $::env(RC_FIT_OUTPUT)
set cap_scale $::env(CORRELATION_CAP_SCALE)
set out_dir $::env(CORRELATION_DIR)
foreach path [list $routed_db $fit_file $fit_dir/database.txt $fit_dir/wires.tsv $fit_dir/slow.spef $fit_dir/fast.spef \
  $tech_dir/routing.tcl] {
  if {![file readable $path]} {
    stage_fail "correlation: missing $path, run make rc-fit first"
  }
}
set in [open $fit_dir/database.txt]
set fit_db [string trim [read $in]]
close $in
if {$fit_db ne $routed_db || [file mtime $fit_dir/slow.spef] < [file mtime $routed_db]} {
  stage_fail "correlation: the extraction in $fit_dir is not of $routed_db, run make rc-fit first"
}
file mkdir $out_dir

# Open the routed database
puts "correlation: reading $routed_db"
read_db $routed_db
read_corners
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
hold_scan_enable_at_launch
set block [ord::get_db_block]

# Apply the fitted layer RC
# A capacitance scale other than 1 is there only to show that the check fails on a bad estimate.
set in [open $fit_file]
set applied 0
while {[gets $in line] >= 0} {
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
  if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
    set line "$head[expr {$value * $cap_scale}]$tail"
  }
  eval $line
  incr applied
}
close $in
puts "correlation: $applied RC lines from $fit_file, capacitance scaled by $cap_scale"

# Check that every routed net still has its global route
# Detailed routing keeps the global router's guides in the database, and estimate_parasitics -global_routing
# loads them when no global route ran in the session. Both estimates and the extraction then share one netlist.
set guided 0
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[llength [$net getGuides]]} {
    incr guided
  } else {
    lappend unguided [$net getName]
  }
}
puts "correlation: $guided routed nets with global routes, [llength $unguided] without"
if {$guided == 0 || [llength $unguided]} {
  stage_fail "correlation: [llength $unguided] routed nets in $routed_db have no global route, such as [lindex $unguided 0]"
}

# Set the routing layers and capacity of the global routing stage
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
source $tech_dir/routing.tcl

# Estimate every net from placement, as the stages before global routing do
# The estimate builds Steiner trees from pin positions, so no routed wire plays a part.
puts "correlation: estimating from placement"
estimate_parasitics -placement -spef_file $out_dir/placement.spef

# Estimate every net from its global route, as the global routing stage does
puts "correlation: estimating from the global routes"
estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef

# Write each net's global-route length by layer
# The report also prints every net's layers to the log, so that copy goes to a string and is dropped.
sta::redirect_string_begin
report_wire_length -net * -global_route -verbose -file $out_dir/global_route_lengths.csv
sta::redirect_string_end

# Measure each path from its launch clock pin, or from the input port, to its endpoint
# The launch arc is part of the delay, since a macro's output reaches its register by a wire alone.
proc launch_pin {path_end} {
  set start [[[$path_end path] start_path] pin]
  if {[$start is_top_level_port]} {
    return $start
  }
  set pins [get_pins -of_objects [get_cells [get_full_name [$start instance]]]]
  foreach property {is_register_clock is_clock} {
    foreach pin $pins {
      if {[get_property $pin $property]} {
        return $pin
      }
    }
  }
  stage_fail "correlation: no clock pin on [get_full_name [$start instance]]"
}
proc launch_arrival {path_end pin} {
  if {[$pin is_top_level_port]} {
    return [sta::time_sta_ui [[[$path_end path] start_path] arrival]]
  }
  set clock [get_full_name [get_property $path_end startpoint_clock]]
  set arrivals [clock_pin_latency $pin $clock]
  if {![dict exists $arrivals slow]} {
    stage_fail "correlation: no $clock arrival at [get_full_name $pin]"
  }
  return [dict get $arrivals slow]
}
proc path_figures {path_end launch} {
  set path [$path_end path]
  set delay [expr {[sta::time_sta_ui [$path arrival]] - [launch_arrival $path_end $launch]}]
  return [list [[$path start_path] pin] [$path pin] $delay [sta::time_sta_ui [$path_end slack]]]
}

# Find the worst setup paths on the extracted parasitics
# Paths are chosen on extraction so that both estimates are judged on the paths that sign-off sees as worst.
foreach corner {slow fast} {
  read_spef -corner $corner $fit_dir/$corner.spef
}
set path_count 100
set ends [lrange [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count -sort_by_slack] \
  0 [expr {$path_count - 1}]]
if {[llength $ends] < $path_count} {
  stage_fail "correlation: only [llength $ends] setup paths at the slow corner"
}
set paths {}
foreach path_end $ends {
  set launch [launch_pin $path_end]
  lassign [path_figures $path_end $launch] start end delay slack
  lappend paths [list $launch $start $end $delay $slack]
}
puts "correlation: [llength $paths] worst setup paths found on the extraction"

# Time the same paths on each estimate
# Each estimate replaces the parasitics of every net it covers, the extracted ones included.
foreach {estimate option} {placement -placement global_route -global_routing} {
  puts "correlation: timing the paths on estimate_parasitics $option"
  estimate_parasitics $option
  set timed {}
  foreach entry $paths {
    lassign $entry launch start end
    set found [find_timing_paths -path_delay max -scenes slow -from $start -to $end]
    if {[llength $found] == 0} {
      stage_fail "correlation: no path from [get_full_name $start] to [get_full_name $end] with estimate_parasitics $option"
    }
    lassign [path_figures [lindex $found 0] $launch] - - delay slack
    lappend timed [concat $entry [list $delay $slack]]
  }
  set paths $timed
}

# Write the path table
set out [open $out_dir/paths.tsv w]
puts $out [join {launch startpoint endpoint extracted_delay_ns extracted_slack_ns placement_delay_ns placement_slack_ns
  global_route_delay_ns global_route_slack_ns} \t]
foreach entry $paths {
  lassign $entry launch start end
  puts $out [join [concat [list [get_full_name $launch] [get_full_name $start] [get_full_name $end]] [lrange $entry 3 end]] \t]
}
close $out

# Compare and judge
set command [list python3 scripts/correlation.py \
  --wires $fit_dir/wires.tsv \
  --extracted $fit_dir/slow.spef \
  --placement $out_dir/placement_slow.spef \
  --global-route $out_dir/global_route_slow.spef \
  --global-route-lengths $out_dir/global_route_lengths.csv \
  --fit $fit_file \
  --paths $out_dir/paths.tsv \
  --scale $cap_scale \
  --source $routed_db \
  --nets $out_dir/nets.tsv \
  --summary $::env(CORRELATION_SUMMARY)]
if {[catch {exec {*}$command >@ stdout 2>@ stderr}]} {
  exit 1
}
