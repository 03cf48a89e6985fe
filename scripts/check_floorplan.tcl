# Floorplan and scan check

source $::env(SETTINGS)
set outline_width $die_width
set outline_height $die_height
set placed_db $::env(PLACED_ODB)
set floorplan_db $::env(FLOORPLAN_ODB)
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check: ok   $message"
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

# Find the keep-out by its Metal5 obstruction in the die's north-east corner
proc keepout_box {block} {
  set die [$block getDieArea]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal5" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      return $box
    }
  }
  return ""
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Measure utilization at the floorplan
# The plan's figure is cells and macros over the core less the keep-out, as synthesis and scan left them.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set keepout [keepout_box $block]
if {$keepout eq ""} {
  fail "the floorplan has no keep-out obstruction"
} else {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set keepout_area [expr {[microns [expr {[$core xMax] - [$keepout xMin]}]] * [microns [expr {[$core yMax] - [$keepout yMin]}]]}]
  set utilization [expr {$used / ($core_area - $keepout_area)}]
  set message [format "utilization %.2f%% at the floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail $message
  } else {
    pass $message
  }
}

# Read the placed design
read_db $placed_db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "check: %s, die %.2f x %.2f um" $placed_db $die_width $die_height]

# Check the die against the frozen outline
set message [format "die %.2f x %.2f um, outline %.2f x %.2f um" $die_width $die_height $outline_width $outline_height]
if {abs($die_width - $outline_width) > 0.005 || abs($die_height - $outline_height) > 0.005} {
  fail $message
} else {
  pass $message
}

# Check the keep-out's size and contents
set keepout [keepout_box $block]
if {$keepout eq ""} {
  fail "no keep-out obstruction in the north-east corner"
} else {
  set width_share [expr {double([$keepout getDX]) / [$die dx]}]
  set height_share [expr {double([$keepout getDY]) / [$die dy]}]
  set message [format "keep-out %.1f%% of the width by %.1f%% of the height" [expr {100 * $width_share}] [expr {100 * $height_share}]]
  if {abs($width_share - $keepout_width_fraction) > 0.005 || abs($height_share - $keepout_height_fraction) > 0.005} {
    fail $message
  } else {
    pass $message
  }
  lassign [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] kx0 ky0 kx1 ky1

  # Look for cells, obstructions and grid in the keep-out
  # Global placement is not legal yet and lets cells overhang the edge, so a cell counts by its centre.
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
      incr inside
    }
  }
  if {$inside} {
    fail "$inside instances lie in the keep-out"
  } else {
    pass "no instance in the keep-out"
  }
  foreach name $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $name && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no $name obstruction covers the keep-out"
    }
  }
  pass "obstructions checked on [join $keepout_layers {, }]"
  set wires 0
  set decoder [odb::new_dbWireDecoder]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
          incr wires
        }
      }
    }
    # Walk the routed wire's points, since its bounding box is not readable from Tcl
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
          continue
        }
        lassign [$decoder getPoint] x y
        if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
          incr wires
          break
        }
      }
    }
  }
  if {$wires} {
    fail "$wires wires or grid shapes enter the keep-out"
  } else {
    pass "no wire or grid shape in the keep-out"
  }
}

# Check macro orientation and pin edges
set by_pattern {}
foreach row $macro_plan {
  lassign $row pattern master_name band pin_edge
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances of $master_name match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set orientation [$inst getOrient]
  lassign [$inst getLocation] x y
  set facing [expr {$orientation eq "R0" ? "south" : $orientation eq "MX" ? "north" : "other"}]
  if {$orientation ni $macro_orientations} {
    fail "$pattern is placed $orientation"
  } elseif {$facing ne $pin_edge} {
    fail "$pattern has its pins facing $facing, $pin_edge expected"
  } elseif {$x % 5 || $y % 5 || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$pattern is off the manufacturing grid or not fixed"
  } else {
    pass "$pattern $orientation, pins facing $pin_edge"
  }
  dict set by_pattern $pattern $inst
}

# Find the edge of each port
proc port_place {name} {
  global die_width die_height
  set bterm [[ord::get_db_block] findBTerm $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return [list none 0 0 ""]
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[$box getTechLayer] getName]
  set edge none
  if {$x < 1.0} {
    set edge west
  } elseif {$x > $die_width - 1.0} {
    set edge east
  } elseif {$y < 1.0} {
    set edge south
  } elseif {$y > $die_height - 1.0} {
    set edge north
  }
  return [list $edge $x $y $layer]
}

# Check port edges and layers
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5}
set grouped {}
foreach group $pin_groups {
  lassign $group patterns edge
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    incr count
    lappend grouped $name
    lassign [port_place $name] found x y layer
    if {$found ne $edge} {
      lappend wrong "$name ($found)"
    }
    if {$layer ni $layer_order} {
      fail "$name is on $layer"
    }
  }
  if {!$count} {
    fail "no port matches [join $patterns { }]"
  } elseif {[llength $wrong]} {
    fail "[llength $wrong] of $count ports of [join $patterns { }] are off the $edge edge, such as [lrange $wrong 0 2]"
  } else {
    pass "$count ports of [join $patterns { }] on the $edge edge"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "supply port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  } elseif {[$bterm getName] ni $grouped} {
    fail "port [$bterm getName] belongs to no group"
  }
}

# Check the antenna order, antenna 0 southmost and the tags above antenna 7
set previous -1
set broken 0
set top_bit [expr {$antenna_count * $antenna_bits - 1}]
for {set bit 0} {$bit <= $top_bit} {incr bit} {
  lassign [port_place "ant_data\[$bit\]"] edge x y
  if {$y <= $previous} {
    incr broken
  }
  set previous $y
}
lassign [port_place "ant_data\[$top_bit\]"] - - highest_data
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match ant_* $name] || [string match ant_data* $name]} continue
  lassign [port_place $name] edge x y
  if {$y <= $highest_data} {
    incr broken
  }
}
if {$keepout ne "" && $previous >= [microns [$keepout yMin]]} {
  fail "the antenna stream reaches the keep-out"
}
if {$broken} {
  fail "antenna order broken at $broken ports"
} else {
  pass "antenna order 0 to [expr {$antenna_count - 1}] from the south, tags above"
}

# Check the weight port lies between the weight RAMs
if {[dict exists $by_pattern u_weight_ram0.u_macro] && [dict exists $by_pattern u_weight_ram1.u_macro]} {
  set west_end [microns [[[dict get $by_pattern u_weight_ram0.u_macro] getBBox] xMax]]
  set east_end [microns [[[dict get $by_pattern u_weight_ram1.u_macro] getBBox] xMin]]
  set outside 0
  foreach bterm [$block getBTerms] {
    if {![string match wt_* [$bterm getName]]} continue
    lassign [port_place [$bterm getName]] edge x y
    if {$x < $west_end || $x > $east_end} {
      incr outside
    }
  }
  if {$outside} {
    fail "$outside weight ports lie outside the gap between the weight RAMs"
  } else {
    pass "weight ports between the weight RAMs"
  }
}

# Check signal wiring stays on Metal1 to Metal5
set high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $layer_order} {
      incr high
      break
    }
  }
}
if {$high} {
  fail "$high signal nets route above $signal_layer_max"
} else {
  pass "no signal wire above $signal_layer_max"
}

# Follow a net through buffers and hold delay cells to the next scan flop's scan input, or to a scan output
proc scan_successor {net} {
  set queue [list $net]
  set found {}
  for {set index 0} {$index < [llength $queue] && $index < 64} {incr index} {
    set net [lindex $queue $index]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        return [list flop $inst]
      }
      if {$pin eq "A" && [regexp {^sg13g2_(buf_|dlygate)} $master]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        set found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

# Trace a flop's clock to its port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {A CLK} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Tell a synchronizer first stage: a raw reset in, and no flop behind its data input
proc source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}
proc is_first_stage {inst} {
  global reset_ports
  foreach pin {D RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [source_port [$iterm getNet]] in $reset_ports} {
      set data [[$inst findITerm D] getNet]
      foreach driver [$data getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_*df* [[[$driver getInst] getMaster] getName]]} {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

# Trace every chain from scan_in to scan_out
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set step [scan_successor [$bterm getNet]]
  set count 0
  set clocks {}
  set end ""
  while {[lindex $step 0] eq "flop" && $count < 100000} {
    set inst [lindex $step 1]
    incr count
    dict set clocks [clock_port $inst] 1
    set end $inst
    set step [scan_successor [[$inst findITerm Q] getNet]]
  }
  set expected_clock [expr {$chain == $scan_cfg_chain ? "cfg_clk" : "core_clk"}]
  if {$step ne [list port "scan_out\[$chain\]"]} {
    fail "chain $chain is not stitched from scan_in\[$chain\] to scan_out\[$chain\] ($count flops traced)"
  } elseif {[dict keys $clocks] ne [list $expected_clock]} {
    fail "chain $chain runs on [dict keys $clocks], $expected_clock expected"
  } elseif {[is_first_stage $end]} {
    fail "chain $chain ends on synchronizer first stage [$end getName]"
  } else {
    pass "chain $chain: $count flops on $expected_clock"
  }
  lappend lengths $count
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 0} {
  set spread [expr {double($longest - $shortest) / $longest}]
  set message [format "chains from %d to %d flops, spread %.1f%%, %.0f%% allowed" $shortest $longest [expr {100 * $spread}] [expr {100 * $scan_balance_tolerance}]]
  if {$spread > $scan_balance_tolerance} {
    fail $message
  } else {
    pass $message
  }
}

# Report the verdict
if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
