# Clock tree report

# Read a clock pin's late latency at each corner: {corner seconds}
# The latency is the late arrival of the clock's rising source edge at the pin.
proc clock_pin_latency {pin clock_name} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner clock]} continue
    if {$clock eq $clock_name} {
      dict set found $corner [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $found
}

# Follow a clock net back through tree buffers and tell whether a clock gate drives it
proc clock_net_is_gated {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return 1
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Sort a clock's sinks into free flops, gated flops and SRAMs, with each pin's latency
proc clock_sinks {clock_name} {
  set sinks {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind sram
    } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
      set kind [expr {[clock_net_is_gated [[$inst findITerm CLK] getNet]] ? "gated" : "free"}]
    } else {
      continue
    }
    dict set sinks [get_full_name $pin] [list $kind [clock_pin_latency $pin $clock_name]]
  }
  return $sinks
}

# Count, mean, least and most latency at a corner over the named pins
proc latency_figures {sinks names corner} {
  set values {}
  foreach name $names {
    set latencies [lindex [dict get $sinks $name] 1]
    if {[dict exists $latencies $corner]} {
      lappend values [dict get $latencies $corner]
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Write skew and insertion delay per clock at each corner, and the port registers against the mean
# Latencies are read at the flops' and SRAMs' clock pins, so clock gates and tree buffers count as no sinks.
proc clock_report {path} {
  sta::worst_slack_cmd max
  set report [open $path w]
  puts $report [format "%-8s %-6s %-6s %6s %8s %8s %8s %8s" clock corner sinks count mean_ns min_ns max_ns skew_ns]
  set port_lines {}
  foreach clock_name {core_clk cfg_clk} {
    set sinks [clock_sinks $clock_name]
    set groups {flops {} free {} gated {} sram {}}
    dict for {name entry} $sinks {
      set kind [lindex $entry 0]
      dict lappend groups $kind $name
      if {$kind ne "sram"} {
        dict lappend groups flops $name
      }
    }
    set corners [dict keys [lindex [dict get $sinks [lindex [dict get $groups flops] 0]] 1]]
    foreach corner $corners {
      foreach kind {flops free gated sram} {
        set figures [latency_figures $sinks [dict get $groups $kind] $corner]
        if {![llength $figures]} continue
        lassign $figures count mean low high
        set line [format "%-8s %-6s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock_name $corner $kind $count $mean $low $high [expr {$high - $low}]]
        puts $report $line
        if {$kind eq "flops"} {
          puts "clock: $line"
        }
      }
    }

    # Find the registers on each port group's paths
    foreach {group group_clock} {desc_* core_clk wt_* core_clk ant_* core_clk s_axi_* cfg_clk} {
      if {$group_clock ne $clock_name} continue
      set cells {}
      set inputs [get_ports -quiet $group -filter "direction == input"]
      set outputs [get_ports -quiet $group -filter "direction == output"]
      if {[llength $inputs]} {
        lappend cells {*}[get_fanout -from $inputs -flat -endpoints_only -only_cells]
      }
      if {[llength $outputs]} {
        lappend cells {*}[get_fanin -to $outputs -flat -startpoints_only -only_cells]
      }
      set names {}
      foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
          set name [get_full_name $pin]
          if {[dict exists $sinks $name] && [lindex [dict get $sinks $name] 0] ne "sram"} {
            lappend names $name
          }
        }
      }
      foreach corner $corners {
        set mean [lindex [latency_figures $sinks [dict get $groups flops] $corner] 1]
        set figures [latency_figures $sinks [lsort -unique $names] $corner]
        if {![llength $figures]} continue
        lassign $figures count - low high
        lappend port_lines [format "%-8s %-8s %-6s %6d %+8.3f %+8.3f" $group $clock_name $corner $count \
          [expr {$low - $mean}] [expr {$high - $mean}]]
      }
    }
  }
  puts $report ""
  puts $report [format "%-8s %-8s %-6s %6s %8s %8s" ports clock corner count from_ns to_ns]
  foreach line $port_lines {
    puts $report $line
  }
  close $report
  puts "clock: wrote $path"
}
