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
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most. Repeaters stand
# 300 um apart: at 100 um, run r19's trunk and upper stages were mostly repeaters, 16 levels deep. The tree gets
# no non-default rule, since repair after a tree with one stopped on ODB-0445.
set clock_buffers {}
foreach name $cells_clock_cells {
  if {[string match sg13g2_buf_* $name]} {
    lappend clock_buffers $name
  }
}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# Move tree buffers whose parent net would have to go round an SRAM, or runs over 250 um
# The tree builder splits the sinks by geometry and ignores the macros, so some of its nets join buffers on
# opposite sides of the grid RAMs. Metal5 is the only layer over a macro and runs east and west, so such a
# net detours round the macro's end: run r07 had nets three times their estimated length and 0.3 ns of late
# clock on them. Each such buffer moves to the nearest net of the same tree and depth that reaches it
# without crossing a macro, when that is shorter than the detour. Only nets of the same tree, named by its
# buffers' suffix, and driven by a tree buffer qualify: run r10 moved a register subtree of 976 flops onto a
# delay chain of the gate tree at the same depth, which clocked it 0.27 ns late. A buffer over 250 um from
# its parent moves too, to a net that reaches it in half the length, since r10's latest flops hung on three
# hops of about 480 um and 0.1 ns each.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc clock_detour {x0 y0 x1 y1} {
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  set spans {}
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $high_y && $by1 > $low_y} {
      lappend spans [list $bx0 $bx1]
    }
  }
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set reach $low_x
  set detour 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span sx0 sx1
    if {$sx0 > $reach} break
    if {$sx1 > $reach} {
      set reach $sx1
    }
  }
  if {$reach < $high_x} {
    return 0
  }
  set left $low_x
  foreach span [lsort -integer -decreasing -index 1 $spans] {
    lassign $span sx0 sx1
    if {$sx1 < $left} break
    if {$sx0 < $left} {
      set left $sx0
    }
  }
  return [expr {2 * min($reach - $high_x, $low_x - $left)}]
}
proc is_built_buffer {inst} {
  return [expr {[regexp {^(clkbuf_|delaybuf_)} [$inst getName]] && [[$inst getMaster] getName] in $::cells_clock_cells}]
}
proc tree_position {net} {
  set depth 0
  set tree ""
  set driver [net_driver $net]
  if {$driver ne ""} {
    regsub {^(clkbuf|delaybuf)_(leaf_)?[0-9_]*} [[$driver getInst] getName] {} tree
  }
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_built_buffer [$driver getInst]]} {
      return [list [$net getName] $tree $depth]
    }
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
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
set tree_nets {}
foreach inst [$block getInsts] {
  if {![is_built_buffer $inst]} continue
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL"} {
    dict set tree_nets [$net getName] [tree_position $net]
  }
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set moved 0
dict for {net_name position} $tree_nets {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] - x0 y0
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![is_built_buffer [$load getInst]]} continue
    lassign [$load getAvgXY] - x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set detour [clock_detour $x0 $y0 $x1 $y1]
    if {$detour == 0 && $length < 250 * $dbu} continue
    set best ""
    set best_length [expr {$detour > 0 ? $length + $detour : $length / 2}]
    dict for {other_name other_position} $tree_nets {
      if {$other_name eq $net_name || $other_position ne $position} continue
      set other [$block findNet $other_name]
      set other_driver [net_driver $other]
      if {$other_driver eq "" || [load_count $other] >= 8} continue
      if {![string match clkbuf_* [[$other_driver getInst] getName]]} continue
      lassign [$other_driver getAvgXY] - x2 y2
      if {[clock_detour $x2 $y2 $x1 $y1] > 0} continue
      set other_length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
      if {$other_length < $best_length} {
        set best $other
        set best_length $other_length
      }
    }
    if {$best eq ""} {
      puts [format "clock: %s stays on %s, %.0f um away with %.0f um of detour" [[$load getInst] getName] $net_name \
        [expr {$length / $dbu}] [expr {$detour / $dbu}]]
      continue
    }
    $load disconnect
    $load connect $best
    incr moved
    puts [format "clock: %s moved from %s to %s, %.0f um instead of %.0f um" [[$load getInst] getName] $net_name \
      [$best getName] [expr {$best_length / $dbu}] [expr {($length + $detour) / $dbu}]]
  }
}
puts "clock: $moved tree buffers moved off nets that cross an SRAM or run long"

# Find the tree's last inner nets, whose loads are the buffers of leaf nets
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

# Size the tree
# Leaves take the smallest buffer that keeps their clock pins within 0.10 ns of slew at the slow corner, which
# leaves 0.05 ns of the 0.15 ns limit for routing. Inner stages take buf_8 or buf_16 within 0.07 ns, so that
# their delay stays close to buf_16's and the long inner nets carry less estimate error.
remove_latency_buffers
split_wide_tree_nets sg13g2_buf_8 8
buffer_inner_sinks sg13g2_buf_4
size_tree_buffers 0.10 {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0.07 {sg13g2_buf_8 sg13g2_buf_16}

# Balance the register tree, the gated branches and cfg_clk on placement parasitics
# Leaf sizes then trim each leaf's flip-flops to their clock's mean. The global route stage repeats the
# balancing and the trim on its routes.
set cts_update {estimate_parasitics -placement; sta::worst_slack_cmd max}
read_tree_constraints
balance_register_root "clock tree" $cts_update sg13g2_buf_8
balance_gated_branches "clock tree" $cts_update
balance_cfg_clk "clock tree" $cts_update
trim_leaf_sizes "clock tree" $cts_update {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0.12 0.03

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
