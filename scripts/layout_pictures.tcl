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
} else {
  # Draw the routed clock nets alone
  draw $picture Nets/Clock $cells_and_supplies
}
puts "picture: wrote $picture"
