# Power grid

source flow/common.tcl

# Setup margin at the power grid
# The grid changes no timing, so the floorplan's margin for missing wires stands.
set ::stage_setup_margin 0.8

open_stage 2_floorplan
set block [ord::get_db_block]

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the grid out of the keep-out
# pdngen trims straps at obstructions, so TopMetal1 gets one over the keep-out as well, and it stays there.
set keepout_box [keepout_box]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
  [$keepout_box xMin] [$keepout_box yMin] [$keepout_box xMax] [$keepout_box yMax]

# Build the core grid
# TopMetal1 straps carry the block's supply pins, where the chip's TopMetal2 straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.48 -offset 15.12
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Reach the SRAM supply pins
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over the whole macro. Metal5 straps cross each
# macro at a pitch below the 38.8 um height of its VDD! pins, so every pin of every net gets a via.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.24 -offset 7.56
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check the supplies
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_pdn
