# Layer RC correlation

source flow/common.tcl
source flow/backend.tcl
source scripts/clock_report.tcl

set routed_db $::env(ROUTED_DB)
set fit_dir $::env(RC_FIT_DIR)
set fit_file $::env(RC_FIT_OUTPUT)
set cap_scale $::env(CORRELATION_CAP_SCALE)
set out_dir $::env(CORRELATION_DIR)
foreach path [list $routed_db $fit_file $fit_dir/database.txt $fit_dir/wires.tsv $fit_dir/slow.spef $fit_dir/fast.spef] {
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

# Estimate every net from placement, as the stages before routing do
# The estimate builds Steiner trees from pin positions, so the routed wires in the database play no part.
estimate_parasitics -placement -spef_file $out_dir/estimate.spef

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

# Find the worst setup paths on the estimate
set path_count 100
set ends [lrange [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count -sort_by_slack] \
  0 [expr {$path_count - 1}]]
if {[llength $ends] < $path_count} {
  stage_fail "correlation: only [llength $ends] setup paths at the slow corner"
}
set estimated {}
foreach path_end $ends {
  set launch [launch_pin $path_end]
  lappend estimated [list $launch {*}[path_figures $path_end $launch]]
}
puts "correlation: [llength $estimated] worst setup paths found on the estimate"

# Time the same paths on the extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $fit_dir/$corner.spef
}
set out [open $out_dir/paths.tsv w]
puts $out "launch\tstartpoint\tendpoint\testimate_delay_ns\textracted_delay_ns\testimate_slack_ns\textracted_slack_ns"
foreach entry $estimated {
  lassign $entry launch start end delay slack
  set found [find_timing_paths -path_delay max -scenes slow -from $start -to $end]
  if {[llength $found] == 0} {
    stage_fail "correlation: no extracted path from [get_full_name $start] to [get_full_name $end]"
  }
  lassign [path_figures [lindex $found 0] $launch] - - extracted_delay extracted_slack
  puts $out [join [list [get_full_name $launch] [get_full_name $start] [get_full_name $end] $delay $extracted_delay $slack $extracted_slack] \t]
}
close $out

# Compare and judge
set command [list python3 scripts/correlation.py \
  --wires $fit_dir/wires.tsv \
  --estimate $out_dir/estimate_slow.spef \
  --extracted $fit_dir/slow.spef \
  --paths $out_dir/paths.tsv \
  --scale $cap_scale \
  --source $routed_db \
  --summary $::env(CORRELATION_SUMMARY)]
if {[catch {exec {*}$command >@ stdout 2>@ stderr}]} {
  exit 1
}
