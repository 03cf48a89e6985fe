# Layout pictures

set picture $::env(PICTURE_PNG)
read_db $::env(PICTURE_ODB)
proc draw {path shown hidden} {
  set options {}
  foreach control $shown {
    lappend options -display_option [list $control true]
  }
  foreach control $hidden {
    lappend options -display_option [list $control false]
  }
  save_image -resolution 4 {*}$options $path
}
set cells_and_supplies {Instances/StdCells/* Nets/Power Nets/Ground Nets/Signal}

if {$::env(PICTURE_KIND) eq "congestion"} {
  # Draw the global routes' usage by gcell
  # The heat map reads the usage and capacity that global routing stored with the database. Its first
  # drawing only asks for the data, so the map is dumped and drawn again.
  gui::set_heatmap Routing ShowLegend 1
  set shown {{Heat Maps/Routing Congestion}}
  set hidden [concat $cells_and_supplies Nets/Clock]
  draw $picture $shown $hidden
  gui::dump_heatmap Routing [file rootname $picture].csv
  draw $picture $shown $hidden

  # Summarize the usage
  set values {}
  set in [open [file rootname $picture].csv]
  gets $in
  while {[gets $in line] >= 0} {
    lappend values [lindex [split $line ,] 4]
  }
  close $in
  if {![llength $values]} {
    puts stderr "ERROR: the congestion map is empty"
    exit 1
  }
  set over 0
  set high 0
  foreach value $values {
    if {$value > 100.0} {
      incr over
    } elseif {$value >= 90.0} {
      incr high
    }
  }
  puts [format "picture: %d gcells, %d over capacity, %d at 90%% to 100%%, most %.1f%%" [llength $values] $over $high \
    [tcl::mathfunc::max {*}$values]]
} elseif {$::env(PICTURE_KIND) eq "clock"} {
  # Draw the routed clock nets alone
  draw $picture Nets/Clock $cells_and_supplies
} elseif {$::env(PICTURE_KIND) eq "clock_levels"} {
  source flow/common.tcl
  source scripts/cell_classes.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set shapes [file rootname $picture].tsv
  file delete -force $picture
  set out [open $shapes w]

  # Walk each clock from its port, one level for each tree cell or gate passed
  set walked 0
  foreach port {core_clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      stage_fail "no port $port"
    }
    set nets [list [$bterm getNet] 0]
    set buffers 0
    set gates 0
    set depth 0
    while {[llength $nets]} {
      set next {}
      foreach {net level} $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set class [cell_class $inst]
          if {$class ni {clock_tree clock_gate}} continue
          set depth [expr {$level + 1}]
          set box [$inst getBBox]
          puts $out [format "tree\t%d\t%s\t%s\t%s\t%.3f\t%.3f" $depth $port $class [[$inst getMaster] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
          if {$class eq "clock_tree"} {
            incr buffers
          } else {
            incr gates
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet] $depth
            }
          }
        }
      }
      set nets $next
    }
    puts $out "clock\t$port\t$buffers\t$gates\t$depth"
    puts "picture: $port has $buffers tree cells and $gates clock gates in $depth levels"
    incr walked $buffers
  }

  # Check that the walk found the tree and missed none of its cells
  set class_total 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [cell_class $inst] eq "clock_tree"} {
      incr class_total
    }
  }
  if {!$class_total} {
    stage_fail "no clock tree cells in $::env(PICTURE_ODB)"
  }
  if {$walked != $class_total} {
    stage_fail "the walk from the clock ports reached $walked of the block's $class_total clock tree cells"
  }

  # Write the die, keep-out, macros and standard cells
  proc write_box {out kind box} {
    global dbu
    puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  write_box $out die [$block getDieArea]
  write_box $out keepout [keepout_box]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      write_box $out macro [$inst getBBox]
    } elseif {[cell_class $inst] ne "fill"} {
      write_box $out cell [$inst getBBox]
    }
  }
  puts $out "title\t$::env(PICTURE_ODB)"
  close $out
  puts "picture: wrote $shapes"

  # Draw the picture in KLayout, which colours shapes freely
  exec klayout -zz -r scripts/clock_levels.py -rd shapes=$shapes -rd image=$picture >@ stdout 2>@ stderr
} else {
  puts stderr "ERROR: unknown picture kind $::env(PICTURE_KIND)"
  exit 1
}
puts "picture: wrote $picture"
