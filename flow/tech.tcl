# Technology set-up

source flow/settings.tcl

set tech_dir $::env(TECH_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $tech_dir

proc fail {message} {
  puts stderr "tech: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing kit file $path"
  }
  return $path
}

# Find a macro view, flow platform first
proc macro_view {master kind suffix} {
  global platform sram_library
  foreach folder [list $platform $sram_library] {
    set path $folder/$kind/$master$suffix
    if {[file readable $path]} {
      return $path
    }
  }
  fail "no $kind view for $master"
}

# Collect kit views
set tech_lef [need_file $platform/lef/sg13g2_tech.lef]
set cell_lef [need_file $platform/lef/sg13g2_stdcell.lef]
set corner_names {slow fast typ}
array set corner_cells {
  slow sg13g2_stdcell_slow_1p08V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C
  typ  sg13g2_stdcell_typ_1p20V_25C
}
array set corner_macros {
  slow _slow_1p08V_125C
  fast _fast_1p32V_m55C
  typ  _typ_1p20V_25C
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs [macro_view $master lef .lef]
}

# Fix SRAM capacitance limits given in farads
# The 64x64 and 256x64 views state 6.4e-14 in a pF library, which the resizer takes as a limit of 0 and stops on.
# The flow reads a copy with the datasheet's 0.064 pF, and sign-off holds those pins to the same limit from the SDC.
proc fixed_view {path} {
  global tech_dir
  set in [open $path]
  set text [read $in]
  close $in
  set fixed $text
  foreach match [regexp -all -inline {max_capacitance\s*:\s*"?[0-9.eE+-]+"?} $text] {
    regexp {([0-9.eE+-]+)"?$} $match -> value
    if {$value > 0 && $value < 1e-9} {
      set fixed [string map [list $match "max_capacitance : [expr {$value * 1e12}]"] $fixed]
    }
  }
  if {$fixed eq $text} {
    return $path
  }
  file mkdir $tech_dir/lib
  set copy $tech_dir/lib/[file tail $path]
  set out [open $copy w]
  puts -nonewline $out $fixed
  close $out
  puts "tech: capacitance limit in pF in $copy"
  return $copy
}

foreach corner $corner_names {
  set libs [list [need_file $platform/lib/$corner_cells($corner).lib]]
  foreach master $macro_masters {
    lappend libs [fixed_view [macro_view $master lib $corner_macros($corner).lib]]
  }
  set corner_libs($corner) $libs
}

# Write kit paths
set out [open $tech_dir/kit.tcl w]
puts $out "# Kit views"
puts $out "set kit_tech_lef $tech_lef"
puts $out "set kit_cell_lef $cell_lef"
puts $out "set kit_macro_lefs [list $macro_lefs]"
puts $out "set kit_site CoreSite"
puts $out "set kit_corners [list $corner_names]"
puts $out ""
puts $out "# Liberty by corner"
puts $out "# The kit ships fast SRAM views at -55 C only, so the fast corner pairs them with -40 C cells."
foreach corner $corner_names {
  puts $out "set kit_libs($corner) [list $corner_libs($corner)]"
}
close $out

# Read the kit
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $corner_libs(slow) {
  read_liberty $lib
}
set tech [[ord::get_db] getTech]

# Find the site
set site ""
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq "CoreSite"} {
      set site $candidate
    }
  }
}
if {$site eq ""} {
  fail "no CoreSite in the cell LEF"
}
set site_width [expr {[$site getWidth] / 1000.0}]
set site_height [expr {[$site getHeight] / 1000.0}]

# Derive tracks from the cells' grid
set metal1 [$tech findLayer Metal1]
set track_x $site_width
set track_y [expr {[$metal1 getPitch] / 1000.0}]
set rows_per_track [expr {$site_height / $track_y}]
if {abs($rows_per_track - round($rows_per_track)) > 1e-6} {
  fail "row height $site_height is not a whole number of $track_y tracks"
}

set out [open $tech_dir/layers.tcl w]
puts $out "# Tracks and routing layers"
puts $out ""
puts $out "# Put every signal layer on the cells' grid"
puts $out "# The platform's own tracks put Metal1 and Metal5 off the site grid, which slows pin access and routing."
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $out "make_tracks $name -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y"
}
puts $out ""
puts $out "# Keep the top metals at their LEF pitch"
foreach name {TopMetal1 TopMetal2} {
  set layer [$tech findLayer $name]
  set pitch [expr {[$layer getPitch] / 1000.0}]
  set offset [expr {[$layer getOffset] / 1000.0}]
  puts $out "make_tracks $name -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch"
}
puts $out ""
puts $out "# Limit signals and clocks"
puts $out "set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max"
close $out

set out [open $tech_dir/routing.tcl w]
puts $out "# Global routing capacity"
puts $out ""
puts $out "# Reserve Metal2 and Metal3 for pin access"
puts $out "# Crowded lower layers slowed detailed routing most at this size, so global routing leaves them room."
puts $out "set_global_routing_layer_adjustment Metal2 0.65"
puts $out "set_global_routing_layer_adjustment Metal3 0.5"
puts $out "set_global_routing_layer_adjustment Metal4-Metal5 0.15"
close $out

# Copy per-layer RC from the fit to this block's extraction, else from the platform's correlation
# The fit replaces only the estimates that stages make before routing. Extraction and sign-off still read
# the kit's own rules, so the fit removes nothing from the kit.
set rc_fit flow/rc_fit.tcl
if {[file readable $rc_fit]} {
  set rc_source $rc_fit
} else {
  set rc_source [need_file $platform/setRC.tcl]
}
set in [open $rc_source]
set rc_lines {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
    lappend rc_lines [string trim $line]
  }
}
close $in
if {[llength $rc_lines] < 8} {
  fail "$rc_source gave [llength $rc_lines] RC lines"
}
set out [open $tech_dir/rc.tcl w]
puts $out "# Layer RC"
if {$rc_source eq $rc_fit} {
  puts $out "# Fitted to OpenRCX extraction of this block, from $rc_fit, by corner."
} else {
  puts $out "# Taken from the flow platform's correlation until a fit to extraction on this block replaces this file."
  puts $out "# Metal1 carries a token capacitance there because its fitted value came out negative."
}
foreach line $rc_lines {
  puts $out $line
}
close $out

# Cell lists, each with its reason
set dont_use {
  sg13g2_lgcp_1    "Clock gate without a test enable, which would stop the clock in scan shift."
  sg13g2_slgcp_1   "Clock gate that the RTL places in its clock_gate wrapper. No tool adds or resizes one."
  sg13g2_sighold   "Bus holder for tri-state nets, which the block does not have."
  sg13g2_ebufn_2   "Tri-state buffer. The block has no tri-state bus."
  sg13g2_ebufn_4   "Tri-state buffer. The block has no tri-state bus."
  sg13g2_ebufn_8   "Tri-state buffer. The block has no tri-state bus."
  sg13g2_einvn_2   "Tri-state inverter. The block has no tri-state bus."
  sg13g2_einvn_4   "Tri-state inverter. The block has no tri-state bus."
  sg13g2_einvn_8   "Tri-state inverter. The block has no tri-state bus."
  sg13g2_dlhq_1    "Latch. The design has none, and chains never change clock, so no lockup latch is needed."
  sg13g2_dlhr_1    "Latch. The design has none, and chains never change clock, so no lockup latch is needed."
  sg13g2_dlhrq_1   "Latch. The design has none, and chains never change clock, so no lockup latch is needed."
  sg13g2_dllr_1    "Latch. The design has none, and chains never change clock, so no lockup latch is needed."
  sg13g2_dllrq_1   "Latch. The design has none, and chains never change clock, so no lockup latch is needed."
  sg13g2_dfrbp_2   "Barred by the kit's flow platform. The one-drive flop and the scan flops cover its use."
  sg13g2_decap_4   "Decap next to cells breaks rule M1.b, so fill uses filler cells alone."
  sg13g2_decap_8   "Decap next to cells breaks rule M1.b, so fill uses filler cells alone."
  sg13g2_antennanp "Antenna diode. Only antenna repair places it."
}
set synthesis_dont_use {
  sg13g2_sdfbbp_1    "Scan flop. Scan replacement at the floorplan adds scan flops, so that synthesis maps plain flops that equivalence matches one to one."
  sg13g2_sdfrbp_1    "Scan flop, added by scan replacement only."
  sg13g2_sdfrbp_2    "Scan flop, added by scan replacement only."
  sg13g2_sdfrbpq_1   "Scan flop, added by scan replacement only."
  sg13g2_sdfrbpq_2   "Scan flop, added by scan replacement only."
  sg13g2_dlygate4sd1_1 "Delay cell, kept for hold repair."
  sg13g2_dlygate4sd2_1 "Delay cell, kept for hold repair."
  sg13g2_dlygate4sd3_1 "Delay cell, kept for hold repair."
}
set clock_cells {
  sg13g2_buf_4  "Leaf buffer. The kit has no dedicated clock buffer, so the tree uses plain buffers."
  sg13g2_buf_8  "Branch buffer."
  sg13g2_buf_16 "Root and trunk buffer for the long runs across the macros."
  sg13g2_inv_4  "Inverter for the tree builder's polarity pairs."
}
set hold_cells {
  sg13g2_dlygate4sd1_1 "Shortest delay cell, for the many small misses at the fast corner."
  sg13g2_dlygate4sd2_1 "Middle delay cell."
  sg13g2_dlygate4sd3_1 "Longest delay cell, for the SRAM inputs that need up to 1.04 ns at the slow corner."
  sg13g2_buf_1  "Smallest buffer, for misses shorter than a delay cell."
}
set tie_cells {
  sg13g2_tiehi "Constant one, output pin L_HI."
  sg13g2_tielo "Constant zero, output pin L_LO."
}
set fill_cells {
  sg13g2_fill_8 "Filler without decap."
  sg13g2_fill_4 "Filler without decap."
  sg13g2_fill_2 "Filler without decap."
  sg13g2_fill_1 "Filler without decap."
}

# Check every listed cell against the kit
foreach list_name {dont_use synthesis_dont_use clock_cells hold_cells tie_cells fill_cells} {
  foreach {cell reason} [set $list_name] {
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
      fail "$list_name names $cell, which the kit does not have"
    }
  }
}

set out [open $tech_dir/cells.tcl w]
puts $out "# Cell lists"
puts $out "# The lists only remove cells from the tools' choice, so the kit's views and decks apply unchanged."
puts $out "# IHP SG13G2 cells tie their own wells, so the kit has no tap cell and the flow places none."
foreach list_name {dont_use synthesis_dont_use clock_cells hold_cells tie_cells fill_cells} {
  puts $out ""
  set names {}
  foreach {cell reason} [set $list_name] {
    puts $out "# $cell: $reason"
    lappend names $cell
  }
  puts $out "set cells_$list_name [list $names]"
}
puts $out ""
puts $out "set cells_tap {}"
puts $out "set tie_high_pin sg13g2_tiehi/L_HI"
puts $out "set tie_low_pin sg13g2_tielo/L_LO"
close $out

set out [open $tech_dir/cells.txt w]
puts $out [format "%-22s %-20s %s" cell list reason]
foreach list_name {dont_use synthesis_dont_use clock_cells hold_cells tie_cells fill_cells} {
  foreach {cell reason} [set $list_name] {
    puts $out [format "%-22s %-20s %s" $cell $list_name $reason]
  }
}
puts $out [format "%-22s %-20s %s" none tap "IHP SG13G2 cells tie their own wells."]
close $out

puts "tech: wrote kit.tcl layers.tcl routing.tcl rc.tcl cells.tcl cells.txt in $tech_dir"
puts "tech: tracks $track_x x $track_y um on Metal1 to Metal5, site $site_width x $site_height um"
