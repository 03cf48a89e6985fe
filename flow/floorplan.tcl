# Floorplan

source flow/common.tcl

# Setup margin at the floorplan
# Without placement the timer sees no wire at all, so a tenth of the period is kept for wire delay.
set ::stage_setup_margin 0.8

# Read the netlist
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_macro_lefs {
  read_lef $lef
}
read_corners
read_verilog $run_dir/synth.v
link_design $design_name
read_sdc constraints/flow.sdc
source $tech_dir/rc.tcl
set_stage_dont_use $cells_hold_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove synthesis buffers
# ABC's buffering is redone with placement in view, so only the netlist's logic is kept.
remove_buffers

# Give every constant load its own tie cell
repair_tie_fanout -separation 5 $tie_low_pin
repair_tie_fanout -separation 5 $tie_high_pin

# Replace flops by scan flops
# Replacement runs before the power grid because scan_replace crashes on a database that has one.
scan_replace
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  stage_fail "$plain_flops flops were not replaced by scan flops"
}

# Take the frozen outline
# The die was derived at RTL freeze from the scan netlist's area. A later netlist keeps it, so that the die
# stays inside the limits' window.
lassign [cell_areas] cell_area macro_area
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
set core_width [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
if {abs($core_width + 2 * $margin_x - $die_width) > 1e-4 || abs($core_height + 2 * $margin_y - $die_height) > 1e-4} {
  stage_fail [format "outline %.2f x %.2f um is off the site and row grid" $die_width $die_height]
}
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $tech_dir/layers.tcl

# Mark the keep-out
# The north-east corner holds the chip's process monitor and its quiet supply: no cells and no Metal1 to Metal5 there.
set keepout_x [expr {round($die_width * (1 - $keepout_width_fraction) / $site_width) * $site_width}]
set keepout_rows [expr {round(($die_height * $keepout_height_fraction - $margin_y) / $row_height)}]
set keepout_y [expr {$core_top - $keepout_rows * $row_height}]
set keepout [list $keepout_x $keepout_y $die_width $die_height]
proc to_dbu {values} {
  global dbu
  set result {}
  foreach value $values {
    lappend result [expr {round($value * $dbu)}]
  }
  return $result
}
foreach name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}[to_dbu $keepout]
}

# Block cells from the keep-out and the row under it
# That row's upper rail lies on the keep-out edge, where the Metal1 obstruction trims it away.
odb::dbBlockage_create $block {*}[to_dbu [list $keepout_x [expr {$keepout_y - $row_height}] $die_width $die_height]]
set free_core [expr {$core_width * $core_height - ($core_right - $keepout_x) * ($core_top - $keepout_y)}]
set utilization [expr {($cell_area + $macro_area) / $free_core}]
puts [format "floorplan: die %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%% of the core less the keep-out" \
  $die_width $die_height $cell_area $macro_area [expr {100 * $utilization}]]

# Find the macros
proc find_macro {pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_fail "[llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}
foreach row $macro_plan {
  lassign $row pattern master_name band pin_edge
  set inst [find_macro $pattern $master_name]
  set macro($pattern) $inst
  set macro_width($pattern) [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set macro_height($pattern) [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

# Place a macro by its lower-left corner on the site and row grid, with its pins on the given edge
# The kit's SRAMs have every pin on the bottom edge, so R0 faces them south and MX north.
proc put_macro {pattern x y pin_edge} {
  global macro site_width row_height placed core_right core_top macro_width macro_height
  set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  set y [expr {ceil($y / $row_height - 1e-6) * $row_height}]
  if {$x + $macro_width($pattern) > $core_right} {
    set x [expr {$x - $site_width}]
  }
  if {$y + $macro_height($pattern) > $core_top} {
    set y [expr {$y - $row_height}]
  }
  set orientation [expr {$pin_edge eq "south" ? "R0" : "MX"}]
  place_macro -macro_name [$macro($pattern) getName] -location [list $x $y] -orientation $orientation -exact
  $macro($pattern) setPlacementStatus FIRM
  set placed($pattern) [list $x $y $pin_edge]
}

# Find where a placed macro ends
proc placed_right {pattern} {
  global placed macro_width
  return [expr {[lindex $placed($pattern) 0] + $macro_width($pattern)}]
}
proc placed_top {pattern} {
  global placed macro_height
  return [expr {[lindex $placed($pattern) 1] + $macro_height($pattern)}]
}

# Place the north band: descriptor RAM and C0 against the top edge, C1 below C0 across a pin channel
set desc u_desc_ram.u_macro
set coded0 u_coded_ram0.u_macro
set coded1 u_coded_ram1.u_macro
put_macro $desc $core_left [expr {$core_top - $macro_height($desc)}] south
set coded_x [expr {[placed_right $desc] + $macro_halo}]
put_macro $coded0 $coded_x [expr {$core_top - $macro_height($coded0)}] south
put_macro $coded1 $coded_x [expr {$core_top - $macro_height($coded0) - $macro_pin_channel - $macro_height($coded1)}] north

# Place the south band: W0 and W1 in the corners, pins north, with the weight port between them
set weight0 u_weight_ram0.u_macro
set weight1 u_weight_ram1.u_macro
put_macro $weight0 $core_left $core_bottom north
put_macro $weight1 [expr {$core_right - $macro_width($weight1)}] $core_bottom north

# Place the middle band: G0 and G1 face G2 and G3 across the scatter and read channel
set grid0 u_grid_ram0.u_macro
set grid1 u_grid_ram1.u_macro
set grid2 u_grid_ram2.u_macro
set grid3 u_grid_ram3.u_macro
set grid_channel [expr {2 * $macro_pin_channel}]
set band_width [expr {$macro_width($grid0) + $macro_halo + $macro_width($grid1)}]
set band_height [expr {$macro_height($grid0) + $grid_channel + $macro_height($grid2)}]
set south_limit [expr {$core_bottom + $macro_height($weight0) + $macro_pin_channel}]
set north_limit [expr {$core_top - $macro_height($coded0) - $macro_pin_channel - $macro_height($coded1) - $macro_halo}]
set band_x [expr {($core_left + $core_right - $band_width) / 2}]
set band_y [expr {($south_limit + $north_limit - $band_height) / 2}]
put_macro $grid2 $band_x $band_y north
put_macro $grid3 [expr {[placed_right $grid2] + $macro_halo}] $band_y north
set upper_y [expr {[placed_top $grid2] + $grid_channel}]
put_macro $grid0 $band_x $upper_y south
put_macro $grid1 [expr {[placed_right $grid0] + $macro_halo}] $upper_y south

# Check macro spacing
# Pin edges need the channel, other edges the halo, and nothing may enter the keep-out.
proc macro_box {pattern} {
  set box [$::macro($pattern) getBBox]
  set dbu $::dbu
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set patterns {}
foreach row $macro_plan {
  lappend patterns [lindex $row 0]
}
foreach first $patterns {
  set channel($first) $macro_pin_channel
  lassign [macro_box $first] ax0 ay0 ax1 ay1
  if {$ax1 > $keepout_x + 1e-3 && $ay1 > $keepout_y + 1e-3} {
    stage_fail "$first reaches into the keep-out"
  }
  if {$ax0 < $core_left - 1e-3 || $ay0 < $core_bottom - 1e-3 || $ax1 > $core_right + 1e-3 || $ay1 > $core_top + 1e-3} {
    stage_fail "$first lies outside the core"
  }
  foreach second $patterns {
    if {$first eq $second} continue
    lassign [macro_box $second] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set gap [expr {max($gap_x, $gap_y)}]
    set facing_pins [expr {$gap_y >= $gap_x && (([lindex $placed($first) 2] eq "south" && $by1 <= $ay0) || ([lindex $placed($first) 2] eq "north" && $by0 >= $ay1))}]
    set needed_gap [expr {$facing_pins ? $macro_min_pin_channel : $macro_halo}]
    if {$gap < $needed_gap - 1e-3} {
      stage_fail [format "%s and %s are %.2f um apart, %.2f needed" $first $second $gap $needed_gap]
    }
    if {$facing_pins} {
      set channel($first) [expr {min($channel($first), $gap / 2)}]
    }
  }
}

# Check room for hold repair at each pin edge
# Every macro input may need one delay cell, placed in the macro's share of the channel in front of its pins.
set delay_area 0.0
foreach name $cells_hold_cells {
  set master [[ord::get_db] findMaster $name]
  set delay_area [expr {max($delay_area, double([$master getWidth]) * [$master getHeight] / $dbu / $dbu)}]
}
foreach pattern $patterns {
  set inputs 0
  foreach mterm [[$macro($pattern) getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set room [expr {$macro_width($pattern) * ($channel($pattern) - 2 * $row_height)}]
  set needed_room [expr {$inputs * $delay_area}]
  puts [format "floorplan: %s has %.0f um2 before its pins for %d delay cells of %.0f um2" $pattern $room $inputs $needed_room]
  if {$room < 2 * $needed_room} {
    stage_fail "$pattern has too little room before its pins for hold repair"
  }
}

# Block the halos
# Cells keep the halo clear of every macro edge, and a two-row strip clear of the pin edge for pin access.
set pin_strip [expr {2 * $row_height}]
foreach pattern $patterns {
  lassign [macro_box $pattern] x0 y0 x1 y1
  set pin_edge [lindex $placed($pattern) 2]
  set bottom [expr {$pin_edge eq "south" ? $pin_strip : $macro_halo}]
  set top [expr {$pin_edge eq "north" ? $pin_strip : $macro_halo}]
  set box [list [expr {max($core_left, $x0 - $macro_halo)}] [expr {max($core_bottom, $y0 - $bottom)}] \
    [expr {min($core_right, $x1 + $macro_halo)}] [expr {min($core_top, $y1 + $top)}]]
  odb::dbBlockage_create $block {*}[to_dbu $box]
}

# Remove rows under macros and in the keep-out
cut_rows

# Order ports by name and bit
proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [format "%s %06d" $base $bit]
  }
  return [format "%s %06d" $name 0]
}
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set keyed {}
  foreach name $names {
    lappend keyed [list [port_key $name] $name]
  }
  set sorted {}
  foreach pair [lsort -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Place ports evenly along a span of an edge, on the routing tracks
proc place_ports {names edge from to} {
  global die_width die_height pin_layer_vertical pin_layer_horizontal site_width
  set count [llength $names]
  if {!$count} {
    stage_fail "no ports for the $edge span $from to $to"
  }
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$edge eq "south"} {
      set x [expr {round($along / $site_width) * $site_width}]
      place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0.4] -pin_size {0.2 0.8} -placed_status
    } else {
      set y [expr {round($along / 0.42) * 0.42}]
      set x [expr {$edge eq "west" ? 0.4 : $die_width - 0.4}]
      place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] -pin_size {0.8 0.2} -placed_status
    }
    incr index
  }
  puts "floorplan: $count ports on the $edge edge from $from to $to um"
}

# Place the west and south ports
foreach group $pin_groups {
  lassign $group patterns edge from to
  if {$edge eq "east"} continue
  if {$from eq "between_weight_rams"} {
    lassign [macro_box $weight0] - - span_from -
    lassign [macro_box $weight1] span_to - - -
    set span_from [expr {$span_from + $macro_halo}]
    set span_to [expr {$span_to - $macro_halo}]
  } else {
    set span_from [expr {$from * $die_height}]
    set span_to [expr {$to * $die_height}]
  }
  place_ports [ports_matching $patterns] $edge $span_from $span_to
}

# Place the antenna stream on the east edge, antenna 0 southmost and the tags above antenna 7
set antenna_ports {}
for {set bit 0} {$bit < $antenna_count * $antenna_bits} {incr bit} {
  lappend antenna_ports "ant_data\[$bit\]"
}
foreach pattern $antenna_tags {
  lappend antenna_ports {*}[ports_matching [list $pattern]]
}
set group [lsearch -inline -index 1 $pin_groups east]
lassign $group - - from to
set east_top [expr {min($to * $die_height, $keepout_y - $macro_halo)}]
place_ports $antenna_ports east [expr {$from * $die_height}] $east_top

# Check every port is placed
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    stage_fail "port [$bterm getName] has no place"
  }
}

# Report timing with ideal wires
report_setup "floorplan, $::stage_setup_margin ns margin,"

save_stage 2_floorplan
