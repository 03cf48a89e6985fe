# Clock tree

source flow/common.tcl
source flow/backend.tcl
source scripts/clock_report.tcl

# Setup margin at the clock tree
# Clock and signal wires are still estimated from placement, and routing detours and coupling on the long
# runs across the macros cost up to about 0.3 ns, so 0.3 ns joins the setup uncertainty.
set ::stage_setup_margin 0.3

open_stage 4_place
hold_scan_enable_at_launch
set_stage_dont_use $cells_hold_cells
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock
# The tree builder gives macros a tree of their own, which clocks scattered SRAMs far from their registers.
# Each macro is hung on the register tree once it is built instead.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "clock: [llength $macro_clock_pins] SRAM clock pins taken off the clock for the tree"

# Build the trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most. Gated branches are
# balanced by level against free ones. The tree gets no non-default rule, since repair after a tree with one
# stopped on ODB-0445.
set clock_buffers {}
foreach name $cells_clock_cells {
  if {[string match sg13g2_buf_* $name]} {
    lappend clock_buffers $name
  }
}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -balance_levels \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# Find the tree's last inner nets, whose loads are the buffers of leaf nets
proc is_tree_buffer {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] in $::cells_clock_cells && [[$iterm getMTerm] getName] eq "A"}]
}
proc drives_tree_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[is_tree_buffer $iterm]} {
      return 1
    }
  }
  return 0
}
proc last_inner_nets {root_name} {
  set found {}
  set queue [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set last 0
    foreach iterm [$net getITerms] {
      if {![is_tree_buffer $iterm]} continue
      set next [[[$iterm getInst] findITerm X] getNet]
      if {[drives_tree_buffer $next]} {
        lappend queue $next
      } else {
        set last 1
      }
    }
    if {$last} {
      lappend found $net
    }
  }
  return $found
}

# Hang each SRAM on its own buffer, fed one level above the nearest last inner net
# A leaf net that also carried an SRAM clock pin broke the 150 ps clock slew limit at its flops. The own buffer
# takes the place of one tree stage, so the SRAM is still clocked about one leaf stage before its registers,
# which helps the read path and the hold check at the SRAM inputs.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set macro_clock_buffer sg13g2_buf_4
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  set macro_name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set candidates {}
  foreach net [last_inner_nets $net_name] {
    foreach load [$net getITerms] {
      if {![is_tree_buffer $load]} continue
      lassign [$load getAvgXY] - x y
      lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
  }
  set feed ""
  foreach candidate [lsort -real -index 0 $candidates] {
    set net [lindex $candidate 1]
    set driver [net_driver $net]
    if {$driver ne "" && [is_tree_buffer [[$driver getInst] findITerm A]]} {
      set upper [[[$driver getInst] findITerm A] getNet]
      if {[load_count $upper] < 8} {
        set feed $upper
        break
      }
    }
    if {[load_count $net] < 8} {
      set feed $net
      break
    }
  }
  if {$feed eq ""} {
    stage_fail "no clock net of $net_name with room for $macro_name"
  }
  $iterm connect $feed
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set buffer_y [expr {max([$macro_box yMin] / $dbu - $macro_halo - 5.0, [[$block getCoreArea] yMin] / $dbu)}]
  } else {
    set buffer_y [expr {min([$macro_box yMax] / $dbu + $macro_halo + 5.0, [[$block getCoreArea] yMax] / $dbu - 5.0)}]
  }
  set location [list [expr {$pin_x / $dbu}] $buffer_y]
  insert_buffer -buffer_cell $macro_clock_buffer -net [$feed getName] -load_pins [get_pins $macro_name/A_CLK] \
    -location $location -buffer_name ${macro_name}_clock_buffer -net_name ${macro_name}_clock
  puts [format "clock: %s/A_CLK on its own %s fed from %s, %.0f um from the nearest leaf buffer" $macro_name \
    $macro_clock_buffer [$feed getName] [expr {[lindex [lsort -real -index 0 $candidates] 0 0] / $dbu}]]
}

# Delay cfg_clk to core_clk's insertion delay
# The tree builder sizes each clock alone, and cfg_clk's smaller tree came out 1.6 ns shorter at the slow
# corner. The clocks are synchronous, so a chain of buffers at the cfg_clk port takes up the difference.
read_tree_constraints
estimate_parasitics -placement
proc mean_flop_latency {clock_name corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set latencies [clock_pin_latency $pin $clock_name]
    if {[dict exists $latencies $corner]} {
      set sum [expr {$sum + [dict get $latencies $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
sta::worst_slack_cmd max
set shortfall [expr {[mean_flop_latency core_clk slow] - [mean_flop_latency cfg_clk slow]}]
set cfg_port [[$block findBTerm cfg_clk] getBBox]
set cfg_root [get_pins -of_objects [get_nets cfg_clk] -filter "direction == input"]
set start [dict get [clock_pin_latency $cfg_root cfg_clk] slow]
set added 0
while {[dict get [clock_pin_latency $cfg_root cfg_clk] slow] - $start < $shortfall - 0.04 && $added < 40} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net cfg_clk -location [list [expr {[$cfg_port xMax] / $dbu + 10}] \
    [expr {[$cfg_port yMin] / $dbu}]] -buffer_name cfg_clk_delay_$added
  incr added
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts [format "clock: %d buffers ahead of the cfg_clk tree for a %.3f ns shortfall" $added $shortfall]

# Legalize the tree buffers
detailed_placement
connect_supplies

# Report the tree
estimate_parasitics -placement
file mkdir $run_dir/reports
clock_report $run_dir/reports/cts_clock_before_repair.txt
report_setup "clock tree, before repair, $::stage_setup_margin ns margin,"
report_hold "clock tree, before repair,"

# Repair slew and capacitance on the new nets, with the placement stage's margin
repair_design -slew_margin 20 -cap_margin 20
connect_supplies

# Repair setup with the stage margin in the uncertainty
repair_timing -setup -repair_tns 100
connect_supplies

# Repair hold at both corners
# Routed wires and extraction moved hold by a few tens of ps, and sign-off reads each corner in a session of
# its own, so hold is repaired to 0.05 ns. The slow corner binds at the SRAM inputs.
set hold_margin 0.05
unset_dont_use $cells_hold_cells
repair_timing -hold -hold_margin $hold_margin
set_stage_dont_use $cells_hold_cells
connect_supplies

# Legalize
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# Report timing and the tree
clock_report $run_dir/reports/cts_clock.txt
lassign [report_setup "clock tree, $::stage_setup_margin ns margin,"] wns tns
report_hold "clock tree,"
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $run_dir/reports/cts_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} > $run_dir/reports/cts_paths.txt
report_checks -path_delay min -corner slow -group_path_count 3 > $run_dir/reports/cts_hold_slow.txt
report_checks -path_delay min -corner fast -group_path_count 3 > $run_dir/reports/cts_hold_fast.txt
set ::stage_setup_margin 0.0
read_tree_constraints
estimate_parasitics -placement
stage_summary cts $run_dir/reports/cts_summary.txt

save_stage 5_cts
