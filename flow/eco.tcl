# Timing ECO on the routed database

source flow/common.tcl
source flow/backend.tcl
source flow/extract.tcl
source scripts/clock_report.tcl

# Pick the round's input and output
# Each round starts from the previous round's database and its extracted parasitics.
set from_stage $::env(ECO_FROM)
set from_spef $run_dir/$::env(ECO_FROM_SPEF)
set to_stage $::env(ECO_TO)
set to_spef $run_dir/$::env(ECO_TO_SPEF)

set ::clock_tree_built 1
open_stage $from_stage
hold_scan_enable_at_launch
set_stage_dont_use $cells_hold_cells
set block [ord::get_db_block]
file mkdir $run_dir/reports

# Annotate the routed wires
# The stage before extracted them after saving its database.
foreach corner {slow fast} {
  read_spef -corner $corner $from_spef/$corner.spef
}

# Count what is left to repair
proc violations {} {
  set setup [sta::worst_slack -corner slow -max]
  set hold [tcl::mathfunc::min [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [regexp -all {VIOLATED} [sta::redirect_string_end]]
  puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns, %d slew, capacitance and fanout violations" $setup $hold $electrical]
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}
report_hold "eco, before repair,"
set repair [violations]

# Find the instance that drives a net
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find the input ports that reach logic without a buffer
# buffer_ports runs before the scan chains are stitched, so a scan input reaches its first flip-flop
# directly unless hold repair put a delay cell there. Every port keeps a buffer for integration.
proc unbuffered_inputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $::clock_ports} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] && $master ne "sg13g2_antennanp"} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}
set bare_inputs [unbuffered_inputs]
puts "eco: [llength $bare_inputs] input ports without a buffer"
if {[llength $bare_inputs]} {
  set repair 1
}

# Record every cell and the pins on every net
proc layout_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set record net [$net getName] [lsort $pins]
  }
  return $record
}

# Mean slow-corner clock arrival at a clock's flops, SRAMs excluded, as the clock report counts them
proc flop_mean_latency {clock_name} {
  set pins {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock] && [regexp {^sg13g2_s?df} [$master getName]]} {
      lappend pins $pin
    }
  }
  return [mean_latency $pins $clock_name]
}

# Measure cfg_clk's flops against core_clk's mean
proc cfg_clk_offset {} {
  sta::find_timing
  return [expr {[flop_mean_latency cfg_clk] - [flop_mean_latency core_clk]}]
}

# List the alignment chain's cells, port first
proc chain_cells {} {
  set cells {}
  foreach inst [delay_chain cfg_clk_delay [[ord::get_db_block] findNet cfg_clk]] {
    lappend cells "[$inst getName] [[$inst getMaster] getName]"
  }
  return [join $cells ", "]
}

# Size the alignment chain's buffers one at a time, keeping each size that brings cfg_clk nearer
# Passes repeat until none moves a buffer. A size is kept only for a gain of 1 ps or more, so that no cell
# is rerouted for nothing. Returns the last offset.
proc size_chain {offset core_mean} {
  set sizes {}
  foreach cell $::cells_clock_cells {
    if {[string match sg13g2_buf_* $cell]} {
      lappend sizes $cell
    }
  }
  set chain [delay_chain cfg_clk_delay [[ord::get_db_block] findNet cfg_clk]]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach inst $chain {
      set current [[$inst getMaster] getName]
      set best $current
      foreach cell $sizes {
        if {$cell eq $current} continue
        $inst swapMaster [[ord::get_db] findMaster $cell]
        sta::find_timing
        set trial [expr {[flop_mean_latency cfg_clk] - $core_mean}]
        if {abs($trial) < abs($offset) - 0.001} {
          set best $cell
          set offset $trial
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $current} {
        set moved 1
      }
    }
    if {!$moved} break
  }
  return $offset
}

# Start incremental global routing, once, before the first change
# Global routing reroutes only the nets that change after it starts. Its stored routes are loaded here,
# while every net has one, since the parasitic estimate fails on a net without a route.
proc start_incremental_routing {} {
  global signal_layer_min signal_layer_max tech_dir
  if {[info exists ::incremental_routing]} return
  set ::incremental_routing 1
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
  source $tech_dir/routing.tcl
  global_route -start_incremental
  if {![grt::have_routes]} {
    stage_fail "eco: no global routes stored in the database"
  }
}

set before [layout_record]

# Size up the leaf buffers over the slew limit on the extracted wires
# Only the first round does it. The window of 1 ns keeps every other leaf as it is. Trimming every leaf to its
# clock's mean here gained 0.002 ns of skew for 616 um2 of tree area in run r21, and 0.028 ns for 697 um2 in
# r22, which took the trees over their 51,000 um2 target while the skew without it stays inside 0.3 ns (r23).
# A changed size turns the round's repair on, which legalizes the cell and routes its nets again.
if {$from_stage eq "7_route"} {
  set leaf_start [clock seconds]
  set leaf_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set leaf_masters {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      dict set leaf_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  start_incremental_routing
  trim_leaf_sizes "eco, extracted," {sta::find_timing} $leaf_sizes 0.12 1.0
  set resized 0
  dict for {name master} $leaf_masters {
    if {[[[$block findInst $name] getMaster] getName] ne $master} {
      incr resized
    }
  }
  puts [format "eco: %d leaf buffers over the slew limit sized up on extracted wires, %d s" $resized [expr {[clock seconds] - $leaf_start}]]
  if {$resized} {
    set repair 1
  }
}

# Trim the cfg_clk alignment chain on the extracted wires
# The two trees' global-route estimates err in opposite directions, so cfg_clk can land 0.1 ns off
# core_clk's mean once routed. Only the first round trims, on the detailed router's own wires. A resized
# buffer keeps its nets' extracted parasitics and takes its new pin capacitance from Liberty. A trim turns
# the round's repair on, which legalizes the resized cells and routes their nets again.
if {$from_stage eq "7_route"} {
  set trim_start [clock seconds]
  sta::find_timing
  set core_mean [flop_mean_latency core_clk]
  set first [expr {[flop_mean_latency cfg_clk] - $core_mean}]
  set offset $first
  set chain_before [chain_cells]
  puts "eco: cfg_clk chain before: $chain_before"
  puts [format "eco: cfg_clk %+.3f ns from core_clk's mean %.3f ns, slow corner, extracted" $first $core_mean]
  if {abs($offset) > 0.02} {
    start_incremental_routing
    set repair 1
    set offset [size_chain $offset $core_mean]

    # Add or remove one chain buffer when sizes alone miss 0.04 ns
    # A buffer adds about 0.13 ns, so the sizes are searched again around it. Its nets have no extracted
    # wires until the round's extraction, so its estimate counts pin capacitance only.
    if {abs($offset) > 0.04} {
      puts "eco: cfg_clk chain with sizes alone: [chain_cells]"
      set chain [delay_chain cfg_clk_delay [$block findNet cfg_clk]]
      if {$offset < 0} {
        set dbu [expr {double([$block getDbUnitsPerMicron])}]
        set port [[$block findBTerm cfg_clk] getBBox]
        add_delay_buffer cfg_clk_delay sg13g2_buf_4 [$block findNet cfg_clk] \
          [list [expr {[$port xMax] / $dbu + 10}] [expr {[$port yMin] / $dbu}]]
        puts [format "eco: cfg_clk sizes reach %+.3f ns only, one sg13g2_buf_4 added to the chain" $offset]
      } elseif {[llength $chain]} {
        set removed [[lindex $chain 0] getName]
        remove_delay_buffer [lindex $chain 0]
        puts [format "eco: cfg_clk sizes reach %+.3f ns only, %s removed from the chain" $offset $removed]
      }
      sta::find_timing
      set offset [size_chain [expr {[flop_mean_latency cfg_clk] - $core_mean}] $core_mean]
    }

    # Check the kept sizes with a full update
    sta::worst_slack_cmd max
    set offset [expr {[flop_mean_latency cfg_clk] - $core_mean}]
  }
  set chain_after [chain_cells]
  puts "eco: cfg_clk chain after: $chain_after"
  puts [format "eco: cfg_clk %+.3f ns from core_clk's mean after sizing, estimated on extracted wires, %d s" \
    $offset [expr {[clock seconds] - $trim_start}]]
  if {$chain_after ne $chain_before} {
    report_hold "eco, after the chain trim,"
  }
}

if {$repair} {
  # Repair on the routed parasitics with incremental global routing
  # Hold repair stops at 0.02 ns here: the wires are real, and each delay cell costs a reroute.
  start_incremental_routing

  # Estimate changed nets from their global routes
  # Without an estimate source, repair times every net that it resizes, swaps or buffers on wire-load
  # models, with no wire at all. In run r05 it then predicted +0.042 ns where extraction after rerouting
  # gave -0.128 ns. The global routes are estimated first and the extraction read over them, so that only
  # the changed nets fall back to their global routes, which read a little long.
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -corner $corner $from_spef/$corner.spef
  }
  repair_design -slew_margin 10 -cap_margin 10

  # Buffer each driver that is still over its capacitance limit
  # repair_design times the nets it rebuilds on wire-load models, and in run r05 the weight RAM's read
  # registers stayed up to 0.33 pF on 0.3 after it. A strong buffer beside the driver takes the whole net.
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set capacitance_report [sta::redirect_string_end]
  set buffered 0
  set over {}
  foreach {- pin_name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $capacitance_report] {
    lappend over $pin_name
  }
  foreach pin_name [lsort -unique $over] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      stage_fail "eco: no pin $pin_name from the capacitance report"
    }
    set net [get_nets -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] - x y
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_capacitance_$buffered
    incr buffered
  }
  puts "eco: $buffered drivers over their capacitance limit buffered"

  # Strengthen the gates ahead of each SRAM input that is over its slew limit
  # The SRAMs allow 0.6 ns at the slow corner. In run r06 a one-drive gate fed by a 1.9 ns edge left
  # u_weight_ram1's A_WEN at 0.61 ns, and repair_design does not mend it, since only the SRAM pin is over.
  # The driver and the gates that drive it move up to four times their drive where the kit has it.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set slow_pins {}
  foreach {- pin_name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
    lappend slow_pins $pin_name
  }
  set strengthened {}
  foreach pin_name [lsort -unique $slow_pins] {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set driver [net_driver_inst [$iterm getNet]]
    set gates [list $driver]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend gates [net_driver_inst [$input getNet]]
      }
    }
    foreach gate $gates {
      if {$gate eq "" || [[$gate getMaster] isBlock] || [$gate getName] in $strengthened} continue
      set master [[$gate getMaster] getName]
      if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size] || [regexp {df|dl|sdf} $base]} continue
      foreach stronger {4 2} {
        if {$stronger > $size && [llength [get_lib_cells -quiet */${base}_$stronger]]} {
          replace_cell [$gate getName] ${base}_$stronger
          lappend strengthened [$gate getName]
          puts "eco: $master [$gate getName] to ${base}_$stronger for $pin_name"
          break
        }
      }
    }
  }

  # Buffer the bare input ports beside their pins
  foreach name $bare_inputs {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [[$bterm getNet] getName] \
      -location [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]] -buffer_name eco_input_[string map {[ _ ] _} $name]
  }

  # Repair setup with a small margin for the rerouted nets
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  unset_dont_use $cells_hold_cells
  repair_timing -hold -hold_margin 0.02
  set_stage_dont_use $cells_hold_cells
  connect_supplies

  # Legalize only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before inst $name] && [lindex [dict get $before inst $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Remove the wires of every net whose pins changed or moved
  set after [layout_record]
  set moved {}
  dict for {name entry} [dict get $after inst] {
    if {![dict exists $before inst $name] || [dict get $before inst $name] ne $entry} {
      dict set moved $name 1
    }
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $before net $name] || [dict get $before net $name] ne [dict get $after net $name]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      lappend changed $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: [dict size $moved] cells added, resized or moved, [llength $changed] nets to route again"
  global_route -end_incremental -congestion_report_file $run_dir/reports/${to_stage}_congestion.rpt

  # Route the changed nets on Metal2 to Metal5
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
  detailed_route \
    -output_drc $run_dir/reports/${to_stage}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
} else {
  puts "eco: nothing to repair"
}

# Count the nets that break an antenna rule
proc antenna_nets {report} {
  check_antennas -report_file $report
  if {![file exists $report]} {
    return 0
  }
  set in [open $report]
  set count [regexp -all -line {^Net:} [read $in]]
  close $in
  return $count
}

# Repair antennas that detailed routing left
# Rerouted long nets broke the rule again on 7 to 15 nets, so diodes go in and the router mends those nets.
set antennas [antenna_nets $run_dir/reports/${to_stage}_antennas.rpt]
puts "eco: $antennas nets break an antenna rule after routing"
if {$antennas} {
  if {!$repair} {
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
    source $tech_dir/routing.tcl
    global_route -start_incremental
    global_route -end_incremental
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  connect_supplies
  check_placement
  detailed_route \
    -output_drc $run_dir/reports/${to_stage}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  set repair 1
  set antennas [antenna_nets $run_dir/reports/${to_stage}_antennas.rpt]
  puts "eco: $antennas nets break an antenna rule after diodes"
}

# Count the router's markers
set markers 0
if {$repair && [file exists $run_dir/reports/${to_stage}_drc.rpt]} {
  set in [open $run_dir/reports/${to_stage}_drc.rpt]
  foreach line [split [read $in] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $in
}
puts "eco: $markers DRC markers after routing"

save_stage $to_stage
if {$markers} {
  stage_fail "$markers DRC markers after the ECO"
}

# Extract the repaired wires and report both corners
# Without a repair the round passes its input's parasitics on.
if {$repair} {
  extract_corners $to_spef
} else {
  file mkdir $to_spef
  foreach corner {typ slow fast} {
    file copy -force $from_spef/$corner.spef $to_spef/$corner.spef
  }
}
report_setup "eco, extracted,"
report_hold "eco, extracted,"
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $run_dir/reports/${to_stage}_endpoints.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $run_dir/reports/${to_stage}_hold_endpoints.txt

# Measure cfg_clk against core_clk on the new extraction
set final_offset [cfg_clk_offset]
puts [format "eco: cfg_clk %+.3f ns from core_clk's mean, slow corner, extracted" $final_offset]
stage_summary eco $run_dir/reports/${to_stage}_summary.txt [list drc_markers $markers cfg_clk_offset_ns [format %.3f $final_offset]]
