# Clock tree cells and power split

source scripts/cell_classes.tcl

set odb_path $::env(TREE_ODB)
set power_table $::env(TREE_POWER)
set report_path $::env(TREE_REPORT)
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
foreach port {core_clk cfg_clk} {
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
foreach port {core_clk cfg_clk} {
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
foreach port {core_clk cfg_clk} {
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

# Split the sign-off power table by class
# Power of the clock network counts the tree cells and the clock gates, and the clock nets' switching
# falls in the cells that drive them.
set groups {clock_network registers combinational macros fill}
foreach group $groups {
  foreach part {internal switching leakage total} {
    set power($group,$part) 0.0
  }
  set members($group) 0
}
# Match names without escapes, as the table writes them
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set table [open $power_table r]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "unexpected header in $power_table: $header"
}
set rows 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "unparsed line in $power_table: $line"
  }
  lassign $fields name cell internal switching leakage total
  if {![dict exists $instances $name]} {
    error "power table names $name, which is not in $odb_path"
  }
  set inst [dict get $instances $name]
  if {[[$inst getMaster] isBlock]} {
    set group macros
  } else {
    switch [cell_class $inst] {
      clock_tree - clock_gate { set group clock_network }
      flip_flop { set group registers }
      fill { set group fill }
      default { set group combinational }
    }
  }
  incr members($group)
  set power($group,internal) [expr {$power($group,internal) + $internal}]
  set power($group,switching) [expr {$power($group,switching) + $switching}]
  set power($group,leakage) [expr {$power($group,leakage) + $leakage}]
  set power($group,total) [expr {$power($group,total) + $total}]
  incr rows
}
close $table
if {$rows == 0} {
  error "no rows in $power_table"
}
set sum 0.0
foreach group $groups {
  set sum [expr {$sum + $power($group,total)}]
}
puts $report ""
puts $report "Power by group, $power_table ($rows instances)"
puts $report [format "%-14s %7s %10s %10s %10s %10s %7s" group cells internal_mw switching_mw leakage_mw total_mw share]
foreach group $groups {
  puts $report [format "%-14s %7d %10.3f %10.3f %10.3f %10.3f %6.1f%%" $group $members($group) \
    [expr {$power($group,internal) * 1e3}] [expr {$power($group,switching) * 1e3}] \
    [expr {$power($group,leakage) * 1e3}] [expr {$power($group,total) * 1e3}] [expr {100.0 * $power($group,total) / $sum}]]
}
puts $report [format "%-14s %7d %10s %10s %10s %10.3f" total $rows "" "" "" [expr {$sum * 1e3}]]
close $report
puts "tree: wrote $report_path"
