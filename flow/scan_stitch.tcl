# Scan chain stitching

set block [ord::get_db_block]

# Follow a net back through buffers and clock gates to its source: {port NAME}, {cell INSTANCE} or {}
proc net_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[string match sg13g2_slgcp_* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } else {
        return [list cell $inst]
      }
    }
    set net $next
  }
  return {}
}

# Find the net on a flop pin
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# Find the net that carries a port into or out of the core
# buffer_ports puts a buffer between each port and the logic, so the core side is that buffer's other net.
proc core_side_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set other [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]
      return [list $inst [[$inst findITerm $other] getNet]]
    }
  }
  return [list "" $net]
}

# Sort flops by clock and mark synchronizer first stages
set flops(core_clk) {}
set flops(cfg_clk) {}
set first_stage {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [net_source [pin_net $inst CLK]] - clock
  if {![info exists flops($clock)]} {
    stage_fail "scan flop [$inst getName] is clocked from '$clock'"
  }
  lappend flops($clock) $inst

  # A first stage takes a raw reset and no flop's output
  lassign [net_source [pin_net $inst D]] kind data
  if {$kind eq "cell" && [string match sg13g2_*df* [[$data getMaster] getName]]} continue
  foreach pin {D RESET_B SET_B} {
    lassign [net_source [pin_net $inst $pin]] kind source
    if {$kind eq "port" && $source in $reset_ports} {
      lappend first_stage $inst
      break
    }
  }
}
puts "scan: [llength $flops(core_clk)] core_clk flops, [llength $flops(cfg_clk)] cfg_clk flops, [llength $first_stage] synchronizer first stages"

# Tie each first stage to the stage that it feeds
# A first stage may feed its second stage and nothing else, so the chain runs straight from one to the other.
set follower [dict create]
foreach inst $first_stage {
  set q [pin_net $inst Q]
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      dict set follower $inst [$iterm getInst]
    }
  }
  if {![dict exists $follower $inst]} {
    stage_fail "synchronizer first stage [$inst getName] feeds no second stage"
  }
}

# Order flops in vertical stripes, up one stripe and down the next
proc serpentine {insts stripe_width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {int($x / $stripe_width)}]
    set along [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $stripe $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}
proc with_followers {ordered} {
  global follower
  set followers [dict values $follower]
  set result {}
  foreach inst $ordered {
    if {$inst in $followers} continue
    lappend result $inst
    if {[dict exists $follower $inst]} {
      lappend result [dict get $follower $inst]
    }
  }
  return $result
}

# Split core_clk flops into equal chains, cfg_clk flops into the last one
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {60 * $dbu}]
set core_order [with_followers [serpentine $flops(core_clk) $stripe]]
set core_chains [expr {$scan_chain_count - 1}]
set total [llength $core_order]
set from 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set to [expr {($chain + 1) * $total / $core_chains - 1}]

  # Keep a first stage and its follower in one chain, so that no chain ends on a first stage
  if {[lindex $core_order $to] in $first_stage} {
    incr to
  }
  set members($chain) [lrange $core_order $from $to]
  set from [expr {$to + 1}]
}
set members($scan_cfg_chain) [with_followers [serpentine $flops(cfg_clk) $stripe]]

# Connect scan enable to every flop
lassign [core_side_net scan_en] - enable_net
foreach clock {core_clk cfg_clk} {
  foreach inst $flops($clock) {
    set iterm [$inst findITerm SCE]
    $iterm disconnect
    $iterm connect $enable_net
  }
}

# Stitch each chain from scan_in to scan_out
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [core_side_net "scan_in\[$chain\]"] - previous
  foreach inst $members($chain) {
    set iterm [$inst findITerm SCD]
    $iterm disconnect
    $iterm connect $previous
    set previous [pin_net $inst Q]
  }
  lassign [core_side_net "scan_out\[$chain\]"] buffer out_net

  # Add a port buffer where buffer_ports left the constant output alone
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_buffer_$chain"]
    set port_net $out_net
    set out_net [odb::dbNet_create $block "scan_out_core_$chain"]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $out_net
    }
    [$buffer findITerm X] connect $port_net
    [$buffer findITerm A] connect $out_net
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$pin_box xMin], [$core xMin])}] [expr {max([$pin_box yMin], [$core yMin])}]
    $buffer setPlacementStatus PLACED
  }

  # Replace the constant that the RTL drives out
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $previous
  if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
    odb::dbNet_destroy $out_net
  }
  puts "scan: chain $chain has [llength $members($chain)] flops"
}

# Check balance
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths [llength $members($chain)]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
puts [format "scan: chains from %d to %d flops, spread %.1f%%" $shortest $longest [expr {100 * $spread}]]
