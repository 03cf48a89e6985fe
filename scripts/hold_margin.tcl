# Hold margin for global routing

source flow/common.tcl
source flow/backend.tcl

set stage $::env(HOLD_STAGE)
set hold_dir $::env(HOLD_DIR)
set near_critical 0.3
set crossing_floor 0.13
set columns {endpoint from launch capture end slack launch_ns data_ns capture_ns hold_ns other_ns}
file mkdir $hold_dir

# Stop on a missing input
proc require_file {path} {
  if {![file readable $path]} {
    stage_fail "hold_margin: no file $path"
  }
}

# Read the early arrival of every register clock pin on its launching transition, by scene and clock
# Read them all before the first path query: a path's tag after a query with -from spells out every startpoint,
# which took 20 ms a path. Timing must be up to date, or the iterators find no path.
proc clock_pin_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]

    # Find the transition that launches, from the clock-to-output arc
    set transition ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
    if {$transition eq ""} continue

    set name [get_full_name $pin]
    set paths [$vertex path_iterator $transition min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> scene clock]} continue
      set key [list $name $scene $clock]
      set arrival [$path arrival]
      if {![dict exists $arrivals $key] || $arrival < [dict get $arrivals $key]} {
        dict set arrivals $key $arrival
      }
    }
    $paths finish
  }
  if {![dict size $arrivals]} {
    stage_fail "hold_margin: no clock arrival at any register clock pin"
  }
  return $arrivals
}

# Write the worst hold path of every endpoint at one corner, one launch at a time
# Registers of each clock and the input ports are queried apart, so that a port path cannot hide a register
# path into the same pin. Each path is split into launch clock arrival, data path, capture clock arrival,
# library hold time and the rest (uncertainty and reconvergence pessimism).
proc write_endpoints {corner path arrivals} {
  global columns clock_ports macro_masters
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set launches [list core_clk [all_registers -clock core_clk -clock_pins] \
    cfg_clk [all_registers -clock cfg_clk -clock_pins] port $inputs]
  set out [open $path w]
  puts $out [join $columns "\t"]
  set total 0
  foreach {launch_name from} $launches {
    if {![llength $from]} {
      stage_fail "hold_margin: no startpoints for $launch_name"
    }

    # Ask for every endpoint
    # The group path count defaults to the endpoint path count, which would give one path per path group.
    set ends [find_timing_paths -path_delay min -scenes $corner -from $from -group_path_count 1000000 -endpoint_path_count 1]
    set count 0
    foreach path_end $ends {
      if {[$path_end is_unconstrained]} continue
      set data_path [$path_end path]
      set start_path [$data_path start_path]
      set start_pin [$start_path pin]
      set end_pin [$path_end pin]
      if {[$start_pin is_top_level_port]} {
        set launch [$start_path arrival]
      } else {
        # Take the pin before the start on the path, the launching clock pin
        set pins [$data_path pins]
        set index [lsearch -exact $pins $start_pin]
        if {$index < 0 || $index + 1 >= [llength $pins]} {
          stage_fail "hold_margin: no clock pin before [get_full_name $start_pin]"
        }
        set clock_pin [get_full_name [lindex $pins [expr {$index + 1}]]]
        set key [list $clock_pin $corner [get_name [get_property $path_end startpoint_clock]]]
        if {![dict exists $arrivals $key]} {
          stage_fail "hold_margin: no [lindex $key 2] arrival at $clock_pin"
        }
        set launch [dict get $arrivals $key]
      }
      if {[$path_end is_output_delay]} {
        set end_kind output
      } elseif {[[[sta::sta_to_db_inst [$end_pin instance]] getMaster] getName] in $macro_masters} {
        set end_kind sram
      } else {
        set end_kind register
      }
      set capture [$path_end target_clk_delay]
      set hold [$path_end margin]
      set other [expr {[$path_end data_required_time] - $capture - $hold}]
      set figures [list [$path_end slack] $launch [expr {[$data_path arrival] - $launch}] $capture $hold $other]
      set start_clock [get_name [get_property $path_end startpoint_clock]]
      set end_clock [get_name [get_property $path_end endpoint_clock]]
      puts $out [join [concat [list [get_full_name $end_pin] $launch_name $start_clock $end_clock $end_kind] \
        [lmap value $figures {format %.5f [sta::time_sta_ui $value]}]] "\t"]
      incr count
    }
    puts "hold_margin: $corner, $count endpoints launched from $launch_name"
    if {!$count} {
      stage_fail "hold_margin: no hold endpoint launched from $launch_name at the $corner corner"
    }
    incr total $count
  }
  close $out
  puts "hold_margin: wrote $path, $total endpoints"
}

# Read the constraints after the tree, as the stages do
proc read_hold_constraints {} {
  set ::clock_tree_built 1
  read_sdc constraints/flow.sdc
  hold_scan_enable_at_launch
}

if {$stage in {grt route}} {
  set corners $::env(HOLD_CORNERS)
  set db [expr {$stage eq "grt" ? $::env(HOLD_GRT_DB) : $::env(HOLD_ROUTE_DB)}]
  require_file $db
  foreach corner $corners {
    foreach lib $kit_libs($corner) {
      require_file $lib
    }
    if {$stage eq "route"} {
      require_file $::env(HOLD_SPEF_DIR)/$corner.spef
    }
  }
  require_file $tech_dir/rc.tcl

  # Open the database with the session's corners only
  # With several corners in one session a clock's latency can mix them, and signoff times one corner a session.
  puts "hold_margin: reading $db for [join $corners {, }]"
  set start [clock seconds]
  read_db $db
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $kit_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }

  # Apply the layer RC of the loaded corners
  set in [open $tech_dir/rc.tcl]
  set rc_lines {}
  foreach line [split [read $in] "\n"] {
    if {[regexp {\s-corner\s+(\S+)} $line -> corner] && $corner ni $corners} continue
    lappend rc_lines $line
  }
  close $in
  eval [join $rc_lines "\n"]

  if {$stage eq "grt"} {
    # Check that the database holds its global routes
    # The stage saves its routes as guides, and estimate_parasitics -global_routing loads them when no
    # global route ran in the session.
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getGuides]]} {
        incr guided
      }
    }
    if {!$guided} {
      stage_fail "hold_margin: $db holds no global routes"
    }
    puts "hold_margin: $guided nets with global routes"

    # Estimate on the global routes as the global routing stage ends
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
    source $tech_dir/routing.tcl
    estimate_parasitics -global_routing
    read_hold_constraints
    estimate_parasitics -global_routing
  } else {
    # Annotate the extraction, read the constraints, and annotate again
    # The port budgets then count from the extracted clock arrivals, and the second read times the output
    # loads that the constraints set.
    set spef_dir $::env(HOLD_SPEF_DIR)
    foreach corner $corners {
      read_spef -corner $corner $spef_dir/$corner.spef
    }
    read_hold_constraints
    foreach corner $corners {
      read_spef -corner $corner $spef_dir/$corner.spef
    }
  }
  puts "hold_margin: loaded in [expr {[clock seconds] - $start}] s"

  # Record every endpoint at each corner
  # The worst slack also brings timing up to date for the clock arrivals.
  foreach corner $corners {
    puts [format "hold_margin: %s %s hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  set arrivals [clock_pin_arrivals]
  foreach corner $corners {
    write_endpoints $corner $hold_dir/${stage}_$corner.tsv $arrivals
  }
  exit 0
}

if {$stage ne "report"} {
  stage_fail "hold_margin: unknown stage $stage"
}

# Read one corner's table written by a timing session
# Every line must parse, or the stage stops.
proc read_table {path} {
  global columns
  require_file $path
  set in [open $path]
  set header [gets $in]
  if {$header ne [join $columns "\t"]} {
    stage_fail "hold_margin: $path does not start with the expected header"
  }
  set rows [dict create]
  set number 1
  while {[gets $in line] >= 0} {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $columns]} {
      stage_fail "hold_margin: $path line $number has [llength $fields] fields: $line"
    }
    lassign $fields endpoint from launch capture end
    if {$from ni {core_clk cfg_clk port} || $end ni {register sram output} || ![regexp {^\w+$} $launch] \
      || ![regexp {^\w+$} $capture] || ($from ne "port" && $from ne $launch) || $endpoint eq ""} {
      stage_fail "hold_margin: $path line $number does not parse: $line"
    }
    foreach value [lrange $fields 5 end] {
      if {![string is double -strict $value]} {
        stage_fail "hold_margin: $path line $number has a bad number '$value': $line"
      }
    }
    set key [list $endpoint $from]
    if {[dict exists $rows $key]} {
      stage_fail "hold_margin: $path repeats $endpoint from $from"
    }
    dict set rows $key $fields
  }
  close $in
  if {![dict size $rows]} {
    stage_fail "hold_margin: $path holds no endpoints"
  }
  return $rows
}

# Name the path class of an endpoint and its launch
proc path_class {from launch capture end} {
  if {$end eq "output"} {
    return [expr {$from eq "port" ? "inputs to outputs" : "registers to outputs"}]
  }
  if {$end eq "sram"} {
    if {$from eq "port"} {
      return "inputs to SRAM inputs"
    }
    return [expr {$launch eq $capture ? "registers to SRAM inputs" : "$launch to SRAM inputs"}]
  }
  if {$from eq "port"} {
    return "inputs to registers"
  }
  return "$launch to $capture"
}

# Give the nearest-rank percentile of a sorted list
proc percentile {sorted fraction} {
  set rank [expr {int(ceil($fraction * [llength $sorted] - 1e-9))}]
  return [lindex $sorted [expr {max($rank, 1) - 1}]]
}

# Give the count, 50th, 90th and 99th percentile and maximum of a list of losses
proc loss_figures {values} {
  set sorted [lsort -real $values]
  return [list [llength $sorted] [percentile $sorted 0.5] [percentile $sorted 0.9] [percentile $sorted 0.99] \
    [lindex $sorted end]]
}

# Read the margins that the global routing stage carries
set carried [dict create]
set in [open flow/global_route.tcl]
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*set\s+(hold_margin|crossing_margin)\s+([0-9.]+)\s*$} $line -> name value]} {
    dict set carried $name $value
  }
}
close $in
foreach name {hold_margin crossing_margin} {
  if {![dict exists $carried $name]} {
    stage_fail "hold_margin: flow/global_route.tcl sets no $name"
  }
}

set required_classes {
  "core_clk to core_clk" "cfg_clk to core_clk" "core_clk to cfg_clk" "cfg_clk to cfg_clk"
  "inputs to registers" "registers to SRAM inputs"
}
set general_classes {"core_clk to core_clk" "registers to SRAM inputs" "inputs to registers"}
set crossing_classes {"cfg_clk to core_clk" "core_clk to cfg_clk"}
set class_width 28
set row_format "%-${class_width}s %6d %7.3f %7.3f %7.3f %7.3f"
set header [format "%-${class_width}s %6s %7s %7s %7s %7s" class count p50 p90 p99 max]
set lines [list "Hold slack per endpoint, global routes against extraction" "" \
  "Global routes: $::env(HOLD_GRT_DB), estimated on its global routes" \
  "Extracted: $::env(HOLD_ROUTE_DB), with $::env(HOLD_SPEF_DIR)/slow.spef and fast.spef" \
  "Each database was timed at each corner in an OpenROAD session of its own." \
  "" \
  "Loss is the global-route hold slack less the extracted hold slack of one endpoint and launch, in ns." \
  "A positive loss means that the extracted slack is worse. Percentiles are nearest-rank. An endpoint that is" \
  "reached from registers of both clocks, or from registers and ports, counts once for each."]
set p99 [dict create]
set classes {}

foreach corner {slow fast} {
  set grt [read_table $hold_dir/grt_$corner.tsv]
  set route [read_table $hold_dir/route_$corner.tsv]
  puts "hold_margin: $corner, [dict size $grt] endpoints on global routes, [dict size $route] extracted"

  # Pair the endpoints and sort their losses into classes
  set losses [dict create]
  set splits [dict create]
  set ranked {}
  set worst_grt ""
  set worst_route ""
  set only_grt 0
  dict for {key grt_fields} $grt {
    if {![dict exists $route $key]} {
      incr only_grt
      continue
    }
    set route_fields [dict get $route $key]
    if {[lrange $grt_fields 2 4] ne [lrange $route_fields 2 4]} {
      stage_fail "hold_margin: [lindex $key 0] from [lindex $key 1] changes clocks or kind between the databases"
    }
    lassign [lrange $grt_fields 5 end] slack_grt launch_grt data_grt capture_grt hold_grt other_grt
    lassign [lrange $route_fields 5 end] slack_route launch_route data_route capture_route hold_route other_route
    set loss [expr {$slack_grt - $slack_route}]
    set class [path_class {*}[lrange $grt_fields 1 4]]
    if {$class ni $classes} {
      lappend classes $class
    }
    if {$worst_grt eq "" || $slack_grt < $worst_grt} {
      set worst_grt $slack_grt
    }
    if {$worst_route eq "" || $slack_route < $worst_route} {
      set worst_route $slack_route
    }

    # Split the loss into what each part took away
    set split [list [expr {$launch_grt - $launch_route}] [expr {$data_grt - $data_route}] \
      [expr {$capture_route - $capture_grt}] [expr {$hold_route - $hold_grt}] [expr {$other_route - $other_grt}]]
    dict lappend losses [list all $class] $loss
    if {$slack_grt < $near_critical || $slack_route < $near_critical} {
      dict lappend losses [list near $class] $loss
      dict lappend splits $class $split
    }
    lappend ranked [list $loss [lindex $key 0] $class $slack_grt $slack_route {*}$split]
  }
  set paired [llength $ranked]
  set only_route [expr {[dict size $route] - $paired}]
  if {!$paired} {
    stage_fail "hold_margin: no endpoint at the $corner corner is in both databases"
  }
  puts "hold_margin: $corner, $paired endpoints paired, $only_grt only on global routes, $only_route only extracted"

  # Check that every class that the design holds was found
  foreach class $required_classes {
    if {![dict exists $losses [list all $class]]} {
      stage_fail "hold_margin: no $class endpoint in both databases at the $corner corner"
    }
  }
  set order $required_classes
  foreach class [lsort $classes] {
    if {$class ni $order} {
      lappend order $class
    }
  }

  dict set worst_grt_at $corner $worst_grt
  lappend lines "" "[string totitle $corner] corner: $paired endpoints in both databases, $only_grt only on global routes,\
    $only_route only extracted" [format "Worst hold slack %.3f ns on global routes, %.3f ns extracted" $worst_grt $worst_route]
  foreach {set title} [list near "Loss, endpoints below $near_critical ns of hold slack in either database" all "Loss, all endpoints"] {
    lappend lines "" $title $header
    foreach class $order {
      if {![dict exists $losses [list $set $class]]} {
        lappend lines [format "%-${class_width}s %6d" $class 0]
        continue
      }
      set figures [loss_figures [dict get $losses [list $set $class]]]
      lappend lines [format $row_format $class {*}$figures]
      dict set p99 $class $corner $set [list [lindex $figures 0] [lindex $figures 3]]
    }
  }

  # Average the split over the near-critical endpoints
  lappend lines "" "Mean loss by part, endpoints below $near_critical ns: launch clock earlier, data path faster,\
    capture clock later," "library hold longer, and the rest (uncertainty and reconvergence pessimism)" \
    [format "%-${class_width}s %6s %7s %7s %7s %7s %7s %7s" class count launch data capture hold rest total]
  foreach class $order {
    if {![dict exists $splits $class]} continue
    set rows [dict get $splits $class]
    set sums {0 0 0 0 0}
    foreach row $rows {
      set sums [lmap sum $sums value $row {expr {$sum + $value}}]
    }
    set means [lmap sum $sums {expr {$sum / [llength $rows]}}]
    lappend lines [format "%-${class_width}s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $class [llength $rows] {*}$means \
      [tcl::mathop::+ {*}$means]]
  }

  # List the largest losses with their split
  lappend lines "" "Largest losses at the $corner corner, with hold slack on global routes and extracted, and the loss by part" \
    [format "%-7s %-50s %-${class_width}s %7s %7s %7s %7s %7s %7s %7s" loss endpoint class grt routed launch data capture \
      hold rest]
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
    lappend lines [format "%7.3f %-50s %-${class_width}s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" {*}$entry]
  }
}

# Find the largest 99th percentile loss of a set of classes at either corner
# The endpoints below the near-critical slack are the ones that hold repair works on, so they set the margin,
# and a corner where a class has none of them does not count for that class. Only when no class has any at
# either corner are all endpoints used.
# Only a corner where hold repair stopped at the margin sets it. At the other corner the repair's delay cells
# leave more slack than the margin, and that corner sets no margin while its worst slack on the global routes
# exceeds the class's loss.
proc largest_p99 {members} {
  global p99 worst_grt_at carried
  foreach set {near all} {
    set largest {}
    foreach class $members {
      foreach corner {slow fast} {
        if {![dict exists $p99 $class $corner $set]} continue
        set value [lindex [dict get $p99 $class $corner $set] 1]
        set worst [dict get $worst_grt_at $corner]
        if {$worst > [dict get $carried hold_margin] + 0.01 && $worst >= $value} continue
        if {![llength $largest] || $value > [lindex $largest 0]} {
          set largest [list $value $class $corner $set]
        }
      }
    }
    if {[llength $largest]} {
      return $largest
    }
  }
  return {0.0 {} {} covered}
}

# Round a loss up to 0.01 ns, never below zero
proc round_margin {value} {
  return [expr {max(0.0, ceil($value * 100 - 1e-6) / 100)}]
}

# Describe where a margin's loss came from
proc loss_source {largest} {
  global near_critical
  lassign $largest value class corner set
  if {$set eq "covered"} {
    return "none, since the worst hold slack on the global routes exceeds every such loss at both corners"
  }
  set basis [expr {$set eq "near" ? "" : ", over all endpoints since none is below $near_critical ns"}]
  return [format "%.3f ns (%s, %s corner%s)" $value $class $corner $basis]
}

# Tabulate the 99th percentile losses of the classes that set the margins
lappend lines "" "Proposed hold margins at global routing" "" \
  [string trimright [format "%-${class_width}s %-26s %s" "" "slow corner" "fast corner"]] \
  [format "%-${class_width}s %-16s %-9s %-16s %s" class "p99 near (count)" "p99 all" "p99 near (count)" "p99 all"]
foreach class [concat $general_classes $crossing_classes {"cfg_clk to cfg_clk"}] {
  set cells {}
  foreach corner {slow fast} {
    if {[dict exists $p99 $class $corner near]} {
      lassign [dict get $p99 $class $corner near] count value
      lappend cells [format "%7.3f (%d)" $value $count]
    } else {
      lappend cells "   none"
    }
    lappend cells [format "%7.3f" [lindex [dict get $p99 $class $corner all] 1]]
  }
  lappend lines [format "%-${class_width}s %-16s %-9s %-16s %s" $class {*}$cells]
}

# Propose the general margin and the margin between the clocks
set general [largest_p99 $general_classes]
set crossing [largest_p99 $crossing_classes]
set general_margin [round_margin [lindex $general 0]]
set crossing_rounded [round_margin [lindex $crossing 0]]
set crossing_margin [expr {max($crossing_rounded, $crossing_floor)}]
lappend lines "" \
  "\"p99 near\" is taken over the endpoints below $near_critical ns of hold slack in either database, and with fewer" \
  "than 100 of them it is their largest loss. \"none\" marks a corner where the class has no such endpoint, so that" \
  "corner sets no margin for it. cfg_clk to cfg_clk is shown for comparison and sets no margin. A corner where" \
  "hold repair left more than the carried margin (plus 0.01 ns) sets no margin for a class whose loss is below" \
  "that corner's worst hold slack on the global routes." \
  "" \
  [format "General margin: %.2f ns. The largest near-critical p99 loss at either corner of" $general_margin] \
  "[join [lrange $general_classes 0 end-1] ", "] and [lindex $general_classes end] is\
    [loss_source $general]." \
  "Rounded up to 0.01 ns and never below zero, that gives the margin." \
  "" \
  [format "Margin between cfg_clk and core_clk: %.2f ns. The largest near-critical p99 loss at either corner of" \
    $crossing_margin] \
  "[join $crossing_classes " and "] is [loss_source $crossing]." \
  [format "Rounded up to 0.01 ns it gives %.2f ns, and the margin is never below the %.2f ns that these paths lost" \
    $crossing_rounded $crossing_floor] \
  "in release 1.1." \
  "" \
  [format "The global routing stage carries %.2f ns in general and %.2f ns between the clocks." \
    [dict get $carried hold_margin] [dict get $carried crossing_margin]]

set summary $::env(HOLD_SUMMARY)
set out [open $summary w]
puts $out [join $lines "\n"]
close $out
puts [format "hold_margin: proposed %.2f ns in general, %.2f ns between cfg_clk and core_clk" $general_margin $crossing_margin]
puts "hold_margin: wrote $summary"
