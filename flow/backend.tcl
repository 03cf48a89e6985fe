# Back-end stage helpers

# Keep the scan-enable hold check at cfg_clk registers on the launch edge
# The flow constraints give it a hold multicycle of one, which counts in core_clk periods from the launch
# and leaves the check one core_clk period after the launch edge (5.9 ns of false hold misses). Counted
# in cfg_clk periods at the capture end, the check returns to the edge of the launch.
proc hold_scan_enable_at_launch {} {
  set_multicycle_path 1 -hold -end -from [get_ports scan_en] -to [get_clocks cfg_clk]
}

# Read the constraints after the tree
proc read_tree_constraints {} {
  read_constraints_after_tree
  hold_scan_enable_at_launch
}

# Print hold slack at both corners
proc report_hold {label} {
  foreach corner {slow fast} {
    set wns [sta::worst_slack -corner $corner -min]
    set tns [sta::total_negative_slack -corner $corner -min]
    puts [format "timing: %s %s hold WNS %.3f ns, TNS %.3f ns" $label $corner $wns $tns]
  }
}

# Write a stage's figures, one name and value a line
# Setup and hold are read without the stage margin, at each corner.
proc stage_summary {stage path {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $path w]
  foreach corner {slow fast} {
    foreach {check flag} {setup -max hold -min} {
      puts $report [format "%s_%s_wns_ns %.3f" $check $corner [sta::worst_slack -corner $corner $flag]]
      puts $report [format "%s_%s_tns_ns %.3f" $check $corner [sta::total_negative_slack -corner $corner $flag]]
    }
  }

  # Count cells and utilization over the core less the keep-out
  lassign [cell_areas] cell_area macro_area
  set cells 0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] in $::cells_fill_cells} {
      incr fill
      set cell_area [expr {$cell_area - double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    } else {
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set box [keepout_box]
  set keepout_area [expr {double([$core xMax] - [$box xMin]) * ([$core yMax] - [$box yMin]) / $dbu / $dbu}]
  puts $report "cells $cells"
  puts $report "fill_cells $fill"
  puts $report [format "cell_area_um2 %.0f" $cell_area]
  puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]]

  # Sum routed wire length by layer
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    sta::redirect_string_begin
    report_wire_length -net * -detailed_route -summary
    set total 0.0
    foreach {- layer length} [regexp -all -inline {(Metal\d)\s+([0-9.]+)um} [sta::redirect_string_end]] {
      puts $report [format "wire_length_%s_um %.0f" $layer $length]
      set total [expr {$total + $length}]
    }
    puts $report [format "wire_length_um %.0f" $total]
  }
  foreach {name value} $extra {
    puts $report "$name $value"
  }
  close $report

  set in [open $path]
  foreach line [split [string trim [read $in]] "\n"] {
    puts "$stage: $line"
  }
  close $in
}

# Find the output pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tell a tree buffer's input
proc is_tree_buffer {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] in $::cells_clock_cells && [[$iterm getMTerm] getName] eq "A"}]
}

# Find the clock gate above a clock net, through tree buffers
proc driving_gate {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![is_tree_buffer $input]} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Mean slow-corner latency over clock pins
proc mean_latency {pins clock_name} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get [clock_pin_latency $pin $clock_name] slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# List a delay chain from its driver's net, newest buffer first
# Each new buffer goes next to the driver, so the chain is found by following single loads whose names begin
# with the prefix.
proc delay_chain {prefix net} {
  set chain {}
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[string first ${prefix}_ [$inst getName]] != 0} break
    lappend chain $inst
    set net [[$inst findITerm X] getNet]
  }
  return $chain
}

# Add a delay buffer next to a net's driver, taking over all of the net's loads
# The buffer is made in the database directly and legalized with the stage's next detailed placement:
# insert_buffer crashed in its own legalization at global routing (SIGFPE in Opendp::pointOffMacro).
proc add_delay_buffer {prefix cell net location} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index [llength [delay_chain $prefix $net]]
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$index]
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${prefix}_${index}_net]
  $output setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
}

# Take a delay buffer out, joining its loads to its input net
proc remove_delay_buffer {inst} {
  set block [ord::get_db_block]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
    odb::dbNet_destroy $output_net
  }
}

# Move a clock pin one level up its tree, onto the net ahead of its tree buffer
# Returns 1 when the pin moved. The net ahead takes it only while it has fewer than eight loads.
proc hop_clock_pin {iterm} {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq ""} {
    return 0
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || ![is_tree_buffer $input]} {
    return 0
  }
  set parent [$input getNet]
  set loads 0
  foreach load [$parent getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  if {$loads >= 8} {
    return 0
  }
  $iterm disconnect
  $iterm connect $parent
  return 1
}

# Delay each gated branch to the free flops' insertion delay
# The tree builder balances a gated branch by its number of levels, and a clock gate stands in for two or three
# of them. Each pass adds an sg13g2_buf_8 at a gate whose flops are clocked early, or takes out the newest such
# buffer where they are late, until every branch's mean is within the larger of 0.06 ns and half a step of the
# free flops' mean. A late branch without such buffers moves its gate's clock pin one tree level up. The update
# command refreshes parasitics and timing after each pass, and must clear the estimator's list of changed nets
# (a placement estimate does).
proc balance_gated_branches {label update_command} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  eval $update_command

  # Sort the flops by the gate above them
  set free_pins {}
  set gated_pins [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set gate [driving_gate [[$inst findITerm CLK] getNet]]
    if {$gate eq ""} {
      lappend free_pins $pin
    } else {
      dict lappend gated_pins [$gate getName] $pin
    }
  }

  # Measure, then add or remove one buffer a branch in each pass
  set free_mean [mean_latency $free_pins core_clk]
  set offsets [dict create]
  set steps [dict create]
  dict for {gate_name pins} $gated_pins {
    dict set offsets $gate_name [expr {[mean_latency $pins core_clk] - $free_mean}]
    dict set steps $gate_name 0.1
  }
  set first $offsets
  set hops [dict create]
  for {set pass 0} {$pass < 12} {incr pass} {
    # Sort the branches into early and late ones
    set early {}
    set late {}
    dict for {gate_name pins} $gated_pins {
      set offset [dict get $offsets $gate_name]
      set window [expr {max(0.06, [dict get $steps $gate_name] / 2)}]
      if {$offset < -$window} {
        lappend early $gate_name
      } elseif {$offset > $window} {
        lappend late $gate_name
      }
    }
    set changed {}
    foreach gate_name $early {
      set gate [$block findInst $gate_name]
      lassign [[$gate findITerm GCLK] getAvgXY] - x y
      add_delay_buffer ${gate_name}_delay sg13g2_buf_8 [[$gate findITerm GCLK] getNet] [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      lappend changed $gate_name
    }
    foreach gate_name $late {
      set gate [$block findInst $gate_name]
      set chain [delay_chain ${gate_name}_delay [[$gate findITerm GCLK] getNet]]
      if {[llength $chain]} {
        remove_delay_buffer [lindex $chain 0]
        lappend changed $gate_name
      } elseif {[hop_clock_pin [$gate findITerm CLK]]} {
        dict incr hops $gate_name
        lappend changed $gate_name
      }
    }
    if {![llength $changed]} break
    eval $update_command
    set free_mean [mean_latency $free_pins core_clk]
    foreach gate_name $changed {
      set offset [expr {[mean_latency [dict get $gated_pins $gate_name] core_clk] - $free_mean}]
      set step [expr {abs($offset - [dict get $offsets $gate_name])}]
      if {$step > 0.02} {
        dict set steps $gate_name $step
      }
      dict set offsets $gate_name $offset
    }
  }

  # Report each branch
  dict for {gate_name pins} $gated_pins {
    set hopped [expr {[dict exists $hops $gate_name] ? [dict get $hops $gate_name] : 0}]
    puts [format "clock: %s %s branch of %d flops %+.3f ns from the free flops, %d delay buffers, %d levels up, now %+.3f ns" \
      $label $gate_name [llength $pins] [dict get $first $gate_name] \
      [llength [delay_chain ${gate_name}_delay [[[$block findInst $gate_name] findITerm GCLK] getNet]]] $hopped \
      [dict get $offsets $gate_name]]
  }
}

# Delay cfg_clk to core_clk's insertion delay
# The tree builder sizes each clock alone, and cfg_clk's smaller tree came out 1.6 ns shorter at the slow
# corner. The clocks are synchronous, so a chain of sg13g2_buf_4 at the cfg_clk port takes up the difference.
# Its step of about 0.13 ns is wider than the 0.04 ns aim, so the chain is built to end late by less than a
# step, and its buffers are then sized up one at a time, nearest the port first, while that brings the
# cfg_clk flops' mean nearer core_clk's.
proc balance_cfg_clk {label update_command} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set port [[$block findBTerm cfg_clk] getBBox]
  set location [list [expr {[$port xMax] / $dbu + 10}] [expr {[$port yMin] / $dbu}]]
  set core_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend core_pins $pin
    }
  }
  set cfg_pins [all_registers -clock cfg_clk -clock_pins]

  # Follow the chain on a sample of flops, since every cfg_clk flop moves with it
  eval $update_command
  set first [expr {[mean_latency $cfg_pins cfg_clk] - [mean_latency $core_pins core_clk]}]
  set sample [lrange $cfg_pins 0 31]
  set sample_start [mean_latency $sample cfg_clk]
  set offset $first
  set step 0.13
  for {set round 0} {$round < 40} {incr round} {
    set chain [delay_chain cfg_clk_delay [$block findNet cfg_clk]]
    if {$offset < -0.04} {
      add_delay_buffer cfg_clk_delay sg13g2_buf_4 [$block findNet cfg_clk] $location
    } elseif {$offset - $step >= -0.04 && [llength $chain]} {
      remove_delay_buffer [lindex $chain 0]
    } else {
      break
    }
    eval $update_command
    set next [expr {$first + [mean_latency $sample cfg_clk] - $sample_start}]
    if {abs($next - $offset) > 0.02} {
      set step [expr {abs($next - $offset)}]
    }
    set offset $next
  }

  # Size the chain's buffers
  foreach inst [delay_chain cfg_clk_delay [$block findNet cfg_clk]] {
    if {abs($offset) <= 0.04} break
    set best [list [[$inst getMaster] getName] $offset]
    foreach cell $::cells_clock_cells {
      if {![string match sg13g2_buf_* $cell] || $cell eq [lindex $best 0]} continue
      $inst swapMaster [[ord::get_db] findMaster $cell]
      eval $update_command
      set trial [expr {$first + [mean_latency $sample cfg_clk] - $sample_start}]
      if {abs($trial) < abs([lindex $best 1])} {
        set best [list $cell $trial]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set offset [lindex $best 1]
  }
  eval $update_command
  set offset [expr {[mean_latency $cfg_pins cfg_clk] - [mean_latency $core_pins core_clk]}]
  puts [format "clock: %s cfg_clk %+.3f ns from core_clk's mean, %d chain buffers, now %+.3f ns" $label $first \
    [llength [delay_chain cfg_clk_delay [$block findNet cfg_clk]]] $offset]
}

# Size the tree builder's buffers to the smallest that keeps each net's slew within a target
# Every buffer starts at the smallest size, and each pass moves the buffers whose worst load slew is over the
# target one size up, until none is.
proc size_tree_buffers {leaf_target leaf_sizes inner_target inner_sizes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffers {}
  set all_sizes [lsort -unique [concat $leaf_sizes $inner_sizes]]
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf_|delaybuf_)} [$inst getName]] && [[$inst getMaster] getName] in $all_sizes} {
      lappend buffers $inst
    }
  }
  set before {}
  foreach inst $buffers {
    dict incr before [[$inst getMaster] getName]
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      dict set size_list $inst $leaf_sizes
      dict set target $inst $leaf_target
    } else {
      dict set size_list $inst $inner_sizes
      dict set target $inst $inner_target
    }
    $inst swapMaster [$db findMaster [lindex [dict get $size_list $inst] 0]]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    estimate_parasitics -placement
    set raised 0
    set worst 0.0
    foreach inst $buffers {
      set net [[$inst findITerm X] getNet]
      set slew 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [$iterm getName /]]
        set value [get_property $pin slew_max]
        set slew [expr {max($slew, $value)}]
      }
      set worst [expr {max($worst, $slew)}]
      if {$slew > [dict get $target $inst]} {
        set sizes [dict get $size_list $inst]
        set index [lsearch $sizes [[$inst getMaster] getName]]
        if {$index < [llength $sizes] - 1} {
          $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
          incr raised
        }
      }
    }
    puts [format "clock: sizing pass %d, worst load slew %.3f ns, %d buffers one size up" $pass $worst $raised]
    if {$raised == 0} break
  }
  set after {}
  foreach inst $buffers {
    dict incr after [[$inst getMaster] getName]
  }
  puts "clock: tree buffers sized to $leaf_target ns at leaves and $inner_target ns inside, from $before to $after"
}

# Take out the tree builder's latency buffers
# The tree builder delays the register tree and the gate tree against each other with its own estimate of the
# stage delays, which no longer holds once the stages are sized. The flow balances both again itself.
proc remove_latency_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      remove_delay_buffer $inst
      incr removed
    }
  }
  puts "clock: $removed latency buffers of the tree builder taken out"
}

# Split a list of pins {iterm x y} into groups of at most a given size, halving across the wider side
proc split_pins {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lappend xs [lindex $pin 1]
    lappend ys [lindex $pin 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size] [split_pins [lrange $sorted $half end] $size]]
}

# Give tree nets over the fanout limit a stage of buffers
# With repeaters 300 um apart, the tree builder puts no buffer on the upper levels of a small gated branch,
# so in run r20 the root buffers of seven branches drove 16 or 32 buffers each, over the kit's fanout limit of
# 8. Each such net's loads are split into groups of eight by position, and each group gets its own buffer.
proc split_wide_tree_nets {cell max_fanout} {
  set block [ord::get_db_block]
  set added 0
  set nets 0
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      lappend queue $inst
    }
  }

  # Check a split net again, since more than 64 loads give more than eight groups
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] - x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $max_fanout} continue
    incr nets
    foreach group [split_pins $loads $max_fanout] {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_split_$added]
      $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_split_$added]
      $output setSigType CLOCK
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      incr added
    }
    lappend queue $inst
  }
  puts "clock: $nets tree nets over a fanout of $max_fanout split by $added buffers"
}

# Give flip-flops that hang on an inner tree net a leaf buffer of their own
# The tree builder leaves a few clusters of one or two flip-flops on the last inner nets, a whole stage
# ahead of the other flip-flops. The flip-flops of one net are split into groups of eight within 60 um, as
# the tree builder's own leaves are: in run r20 one buf_4 drove five flip-flops over 220 um of wire.
proc buffer_inner_sinks {cell} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set reach [expr {60.0 * $dbu}]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} continue
    set net [[$inst findITerm X] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $iterm $x $y]
      }
    }

    # Group the sinks from west to east
    set groups {}
    foreach sink [lsort -real -index 1 $sinks] {
      lassign $sink iterm x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] members x0 y0 x1 y1
        set nx0 [expr {min($x0, $x)}]
        set ny0 [expr {min($y0, $y)}]
        set nx1 [expr {max($x1, $x)}]
        set ny1 [expr {max($y1, $y)}]
        if {[llength $members] < 8 && hypot($nx1 - $nx0, $ny1 - $ny0) <= $reach} {
          lset groups $index [list [concat $members [list $sink]] $nx0 $ny0 $nx1 $ny1]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $sink] $x $y $x $y]
      }
    }

    # Drive each group from a buffer at its centre
    foreach group $groups {
      set members [lindex $group 0]
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $members {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_leaf_inner_$added]
      $buffer setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_leaf_inner_$added]
      $output setSigType CLOCK
      foreach sink $members {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      incr added
    }
  }
  puts "clock: $added leaf buffers added for flip-flops on inner tree nets"
}

# Delay the register tree's root to the latest gated branch
# The gated branches can only be delayed further, one buffer at a time, so the free flip-flops go to about
# the latest branch's mean and every other branch is then brought to them.
proc balance_register_root {label update_command cell} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_regs_0_core_clk]
  if {$root eq "NULL"} {
    stage_fail "no register tree root clkbuf_regs_0_core_clk"
  }
  eval $update_command
  set free_pins {}
  set gated_pins [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set gate [driving_gate [[$inst findITerm CLK] getNet]]
    if {$gate eq ""} {
      lappend free_pins $pin
    } else {
      dict lappend gated_pins [$gate getName] $pin
    }
  }
  set latest -1e9
  dict for {gate_name pins} $gated_pins {
    set latest [expr {max($latest, [mean_latency $pins core_clk])}]
  }
  set free_mean [mean_latency $free_pins core_clk]
  set first [expr {$free_mean - $latest}]
  set step 0.12
  set added 0
  lassign [$root getLocation] x y
  while {$free_mean < $latest - $step / 2 && $added < 20} {
    set input [$root findITerm A]
    set net [$input getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] core_clk_regs_delay_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block core_clk_regs_delay_${added}_net]
    $output setSigType CLOCK
    $input disconnect
    $input connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    incr added
    eval $update_command
    set next [mean_latency $free_pins core_clk]
    if {$next - $free_mean > 0.02} {
      set step [expr {$next - $free_mean}]
    }
    set free_mean $next
  }
  puts [format "clock: %s free flops %+.3f ns from the latest gated branch, %d root delay buffers, now %+.3f ns" \
    $label $first $added [expr {$free_mean - $latest}]]
}

# Worst slew at a leaf's clock pins
proc leaf_slew {pins} {
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# Size leaf buffers to bring each leaf's flip-flops to their clock's mean
# Each round moves a leaf that is early by more than the window one size down and a late one one size up,
# and keeps only the moves that brought the leaf nearer the mean within the slew limit. A leaf already over
# the slew limit moves up whatever its offset, and keeps the move if it lowers the slew: in run r20 a buf_4
# leaf read 0.31 ns on the global routes and every move that would have mended it was turned down.
proc trim_leaf_sizes {label update_command sizes max_slew window} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach clock_name {core_clk cfg_clk} {
    set leaves [dict create]
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} continue
      set driver [net_driver [[$inst findITerm CLK] getNet]]
      if {$driver eq ""} continue
      set leaf [$driver getInst]
      if {![string match clkbuf_* [$leaf getName]] || [[$leaf getMaster] getName] ni $sizes} continue
      dict lappend leaves [$leaf getName] $pin
    }
    set rounds {}
    for {set round 0} {$round < 4} {incr round} {
      eval $update_command
      set all {}
      dict for {name pins} $leaves {
        lappend all {*}$pins
      }
      set target [mean_latency $all $clock_name]
      set offsets [dict create]
      set slews [dict create]
      set moved {}
      dict for {name pins} $leaves {
        set offset [expr {[mean_latency $pins $clock_name] - $target}]
        dict set offsets $name $offset
        dict set slews $name [leaf_slew $pins]
        set inst [$block findInst $name]
        set index [lsearch $sizes [[$inst getMaster] getName]]
        if {[dict get $slews $name] > $max_slew && $index < [llength $sizes] - 1} {
          $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
          lappend moved [list $inst [lindex $sizes $index]]
        } elseif {$offset > $window && $index < [llength $sizes] - 1} {
          $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
          lappend moved [list $inst [lindex $sizes $index]]
        } elseif {$offset < -$window && $index > 0} {
          $inst swapMaster [$db findMaster [lindex $sizes [expr {$index - 1}]]]
          lappend moved [list $inst [lindex $sizes $index]]
        }
      }
      if {![llength $moved]} break
      eval $update_command
      set kept 0
      foreach entry $moved {
        lassign $entry inst old
        set name [$inst getName]
        set offset [expr {[mean_latency [dict get $leaves $name] $clock_name] - $target}]
        set slew [leaf_slew [dict get $leaves $name]]
        set old_slew [dict get $slews $name]
        if {$old_slew > $max_slew} {
          set keep [expr {$slew < $old_slew}]
        } else {
          set keep [expr {abs($offset) < abs([dict get $offsets $name]) && $slew <= $max_slew}]
        }
        if {$keep} {
          incr kept
        } else {
          $inst swapMaster [$db findMaster $old]
        }
      }
      lappend rounds "[llength $moved]/$kept"
    }
    eval $update_command
    set early 1e9
    set late -1e9
    set worst_slew 0.0
    dict for {name pins} $leaves {
      set mean [mean_latency $pins $clock_name]
      set early [expr {min($early, $mean)}]
      set late [expr {max($late, $mean)}]
      set worst_slew [expr {max($worst_slew, [leaf_slew $pins])}]
    }
    puts [format "clock: %s %s leaves trimmed in rounds (tried/kept) %s, leaf means %.3f to %.3f ns, worst slew %.3f ns" \
      $label $clock_name $rounds $early $late $worst_slew]
  }
}
