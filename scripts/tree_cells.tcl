# Clock tree cells by size and level

source scripts/cell_classes.tcl

set odb_path $::env(TREE_ODB)
set report_path $::env(TREE_REPORT)
set clocks [expr {[info exists ::env(TREE_CLOCKS)] ? $::env(TREE_CLOCKS) : {core_clk cfg_clk}}]
source $::env(TECH_DIR)/cells.tcl

read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk each clock from its port, one level for each cell of the tree or gate passed
# A level counts every buffer, inverter and clock gate between the port and the net that it drives.
proc walk_tree {port_name} {
  global tree_cells
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set nets [list [$bterm getNet] 0]
  set seen 0
  while {[llength $nets]} {
    set next {}
    foreach {net level} $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set class [cell_class $inst]
        if {$class ni {clock_tree clock_gate}} continue
        set master [[$inst getMaster] getName]
        set depth [expr {$level + 1}]
        lappend tree_cells [list $port_name $depth $master $class [$inst getName]]
        incr seen
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet] $depth
          }
        }
      }
    }
    set nets $next
  }
  return $seen
}

set tree_cells {}
foreach port $clocks {
  puts "tree: $port has [walk_tree $port] tree cells and gates"
}

# Count every tree cell of the block, so that none is missed by the walk
set class_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[cell_class $inst] eq "clock_tree"} {
    incr class_total
  }
}
set walked 0
foreach cell $tree_cells {
  if {[lindex $cell 3] eq "clock_tree"} {
    incr walked
  }
}
if {$walked != $class_total} {
  error "the walk reached $walked tree cells of the block's $class_total"
}

# Tabulate by size and by level
set report [open $report_path w]
puts $report "Clock tree cells by size, $odb_path"
puts $report [format "%-8s %-22s %7s %12s" clock cell count area_um2]
foreach port $clocks {
  set masters {}
  foreach cell $tree_cells {
    lassign $cell clock depth master
    if {$clock ne $port} continue
    dict incr masters $master
  }
  foreach master [lsort [dict keys $masters]] {
    set lib_master [[ord::get_db] findMaster $master]
    set area [expr {double([$lib_master getWidth]) * [$lib_master getHeight] / $dbu / $dbu}]
    set count [dict get $masters $master]
    puts $report [format "%-8s %-22s %7d %12.0f" $port $master $count [expr {$count * $area}]]
  }
}
puts $report ""
puts $report "Clock tree cells by level"
puts $report [format "%-8s %5s %-40s" clock level cells]
foreach port $clocks {
  set levels {}
  foreach cell $tree_cells {
    lassign $cell clock depth master
    if {$clock ne $port} continue
    dict set levels $depth $master [expr {[dict exists $levels $depth $master] ? [dict get $levels $depth $master] + 1 : 1}]
  }
  foreach depth [lsort -integer [dict keys $levels]] {
    set parts {}
    foreach master [lsort [dict keys [dict get $levels $depth]]] {
      lappend parts "[dict get $levels $depth $master] [string map {sg13g2_ {}} $master]"
    }
    puts $report [format "%-8s %5d %s" $port $depth [join $parts ", "]]
  }
}

close $report
puts "tree: wrote $report_path"
