# Stage set-up

source flow/settings.tcl
set tech_dir $::env(TECH_DIR)
set run_dir $::env(RUN_DIR)
source $tech_dir/kit.tcl
source $tech_dir/cells.tcl

# Report a failed check and stop the stage
proc stage_fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}

# Read Liberty for the slow and fast corners
proc read_corners {} {
  global kit_libs
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $kit_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Open a stage's database with its constraints and layer RC
proc open_stage {name} {
  global run_dir tech_dir
  read_db $run_dir/$name.odb
  read_corners
  read_sdc constraints/flow.sdc
  source $tech_dir/rc.tcl
}

# Read the constraints again once the clock tree is built
# Clocks then propagate, and port budgets count from each clock's mean register arrival by a reference pin.
proc read_constraints_after_tree {} {
  global tech_dir
  set ::clock_tree_built 1
  read_sdc constraints/flow.sdc
  source $tech_dir/rc.tcl
}

# Save a stage's database
proc save_stage {name} {
  global run_dir
  write_db $run_dir/$name.odb
  puts "stage: wrote $run_dir/$name.odb"
}

# Set every cell that no tool may choose
proc set_stage_dont_use {args} {
  global cells_dont_use
  set_dont_use [concat $cells_dont_use {*}$args]
}

# Connect the supplies of cells that a step added
proc connect_supplies {} {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    stage_fail "$unconnected supply pins are not connected"
  }
}

# Find the keep-out by its Metal5 obstruction in the die's north-east corner
proc keepout_box {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal5" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      return $box
    }
  }
  stage_fail "no keep-out obstruction in the north-east corner"
}

# Sum the standard-cell and macro areas in um2
proc cell_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Print setup slack at the slow corner
proc report_setup {label} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "timing: %s setup WNS %.3f ns, TNS %.3f ns" $label $wns $tns]
  return [list $wns $tns]
}
