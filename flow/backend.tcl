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
