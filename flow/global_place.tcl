# Global placement

source flow/common.tcl

# Setup margin at global placement
# The clock tree is not built, so ideal clocks hide its skew and the macros' early or late clock: 0.3 ns joins the setup uncertainty.
set ::stage_setup_margin 0.3

open_stage 3_pdn
set_stage_dont_use $cells_hold_cells

# Buffer the ports
buffer_ports
connect_supplies

# Place globally
# Placement is timing-driven, so that the placer weights the nets of the worst paths. Its own buffering is
# dropped: it strung the synchronous reset's 9,000 loads into chains 20 buffers deep, where repair_design
# after stitching builds a tree of half that depth.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_setup "global placement, $::stage_setup_margin ns margin,"

# Stitch the scan chains by location
# Stitching comes before repair, so that repair buffers the scan enable and the chain nets with the rest.
source flow/scan_stitch.tcl
connect_supplies
report_setup "scan chains stitched, $::stage_setup_margin ns margin,"

# Check the constraints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  puts $unconstrained
  stage_fail "unconstrained endpoints after global placement"
}

save_stage 4_1_global
