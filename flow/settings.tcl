# Flow settings by stage

# Design
set design_name epdcch
set clock_ports {core_clk cfg_clk}

# Kit macros, found by name in the flow platform and then in the kit's SRAM library
set macro_masters {
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Floorplan outline
# The die is the outline frozen at RTL freeze. The utilization that follows from it is reported, and the
# floorplan check holds it to the target.
set die_width 2096.64
set die_height 1398.60
set target_utilization 0.53
set utilization_tolerance 0.01
set core_margin 11.34
set keepout_width_fraction 0.2
set keepout_height_fraction 0.25

# Macro spacing
set macro_pin_channel 60.0
set macro_min_pin_channel 40.0
set macro_halo 20.0
set macro_orientations {R0 MX}

# Macro placement, one row per instance: name pattern, master, band, pin edge
set macro_plan {
  {u_desc_ram.u_macro   RM_IHPSG13_1P_64x64_c2_bm_bist  north  south}
  {u_coded_ram0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist north  south}
  {u_coded_ram1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist north  north}
  {u_grid_ram0.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist middle south}
  {u_grid_ram1.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist middle south}
  {u_grid_ram2.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist middle north}
  {u_grid_ram3.u_macro  RM_IHPSG13_1P_256x32_c2_bm_bist middle north}
  {u_weight_ram0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist south north}
  {u_weight_ram1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist south north}
}

# Pin groups, in order along each edge: pattern, edge, span as fractions of the edge
# West and east edges run south to north, the south edge west to east.
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_groups {
  {{test_mode scan_en scan_in* scan_out*} west  0.02 0.12}
  {{s_axi_*}                              west  0.14 0.46}
  {{core_clk core_rst_n cfg_clk cfg_rst_n} west 0.48 0.52}
  {{desc_*}                               west  0.54 0.86}
  {{wt_*}                                 south between_weight_rams}
  {{ant_*}                                east  0.02 0.72}
}

# Antenna stream order on the east edge, south to north
set antenna_count 8
set antenna_bits 32
set antenna_tags {ant_valid ant_ready ant_prb* ant_symbol* ant_subcarrier* ant_last}

# Signal routing layers
set signal_layer_min Metal2
set signal_layer_max Metal5
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Scan
set scan_chain_count 8
set scan_cfg_chain 7
set scan_balance_tolerance 0.10
set reset_ports {core_rst_n cfg_rst_n}

# Placement
# Cells fill about 40% of the area that macros, halos and the keep-out leave, so the placer may pack to 60%.
set place_density 0.60
