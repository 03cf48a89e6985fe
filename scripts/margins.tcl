# Stage margin record

source flow/common.tcl
source flow/backend.tcl
source flow/extract.tcl

set stage $::env(MARGIN_STAGE)
set margin_dir $::env(MARGIN_DIR)
set clock_name core_clk
set move_limit 0.3
file mkdir $margin_dir

# Worst setup slack of one clock's endpoints at the slow corner
proc clock_wns {clock_name} {
  set ends [find_timing_paths -path_delay max -scenes slow -to [get_clocks $clock_name] -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    stage_fail "margins: no setup path to $clock_name"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Open a stage's database with the constraints after the tree
proc open_for_margins {db} {
  if {![file readable $db]} {
    stage_fail "margins: no database $db"
  }
  puts "margins: reading $db"
  read_db $db
  read_corners
  read_tree_constraints
}

if {$stage eq "cts"} {
  # Time the clock tree stage as it saw itself
  # The stage repaired on placement parasitics with its margin in the setup uncertainty.
  set margin ""
  set in [open flow/cts.tcl]
  foreach line [split [read $in] "\n"] {
    if {$margin eq "" && [regexp {^\s*set\s+::stage_setup_margin\s+([0-9.]+)} $line -> value]} {
      set margin $value
    }
  }
  close $in
  if {$margin eq ""} {
    stage_fail "margins: flow/cts.tcl sets no setup margin"
  }
  open_for_margins $::env(MARGIN_CTS_DB)
  source $tech_dir/rc.tcl
  estimate_parasitics -placement
  set wns [clock_wns $clock_name]
  set ::stage_setup_margin $margin
  read_tree_constraints
  set wns_with_margin [clock_wns $clock_name]
  set out [open $margin_dir/cts.txt w]
  puts $out "wns_ns $wns"
  puts $out "wns_with_margin_ns $wns_with_margin"
  puts $out "margin_ns $margin"
  close $out
  puts [format "margins: clock tree %s setup WNS %.3f ns, %.3f ns with its %.2f ns margin" $clock_name $wns \
    $wns_with_margin $margin]
  exit 0
}

# Read the clock tree figures
if {![file readable $margin_dir/cts.txt]} {
  stage_fail "margins: no clock tree figures in $margin_dir/cts.txt"
}
set in [open $margin_dir/cts.txt]
array set cts [concat {*}[split [string trim [read $in]] "\n"]]
close $in

# Time the routed database on its extraction
open_for_margins $::env(MARGIN_ROUTE_DB)
extract_corners $margin_dir/spef
set wns [clock_wns $clock_name]

# Judge the move against the margin carried and the limit
set move [expr {$cts(wns_ns) - $wns}]
set limit [expr {min($cts(margin_ns), $move_limit)}]
set pass [expr {abs($move) < $cts(margin_ns) && abs($move) <= $move_limit}]
set lines [list \
  "Stage margin on $::env(MARGIN_ROUTE_DB) against $::env(MARGIN_CTS_DB), $clock_name setup at the slow corner" \
  "" \
  [format "%-46s %8.3f ns" "clock tree, placement parasitics, no margin" $cts(wns_ns)] \
  [format "%-46s %8.3f ns" "clock tree, with its margin in the uncertainty" $cts(wns_with_margin_ns)] \
  [format "%-46s %8.3f ns" "routed, OpenRCX parasitics" $wns] \
  [format "%-46s %+8.3f ns" "move (clock tree minus routed)" $move] \
  [format "%-46s %8.3f ns" "margin carried at the clock tree" $cts(margin_ns)] \
  [format "%-46s %8.3f ns" "move limit" $move_limit] \
  "" \
  "margins: [expr {$pass ? {PASS} : {FAIL}}], a move of [format %.3f [expr {abs($move)}]] ns against [format %.3f $limit] ns"]
set out [open $::env(MARGIN_SUMMARY) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
exit [expr {$pass ? 0 : 1}]
