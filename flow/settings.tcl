# OUTLINE
set die_width 2128.0
set die_height 1596.0
set notch_width_fraction 0.40
set notch_height_fraction 0.45
set core_margin_x 9.60                 ;# 20 sites
set core_margin_y 11.34                ;# three rows

# GRID OF THE KIT
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set manufacturing_grid 0.005

# MACROS
set macro_plan {
  u_corr_buf0    {RM_IHPSG13_1P_512x32_c2_bm_bist MX north}
  u_corr_buf1    {RM_IHPSG13_1P_512x32_c2_bm_bist MX north}
  u_acorr_table  {RM_IHPSG13_1P_512x32_c2_bm_bist R0 south}
  u_matrix_store {RM_IHPSG13_1P_256x64_c2_bm_bist R0 south}
  u_history      {RM_IHPSG13_1P_256x32_c2_bm_bist R0 south}
}
set halo_core 20.0
set halo_macro 40.0
set halo_pins 80.0
set macro_keepout 4.0

# PINS
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_depth 0.84
set south_pins {clk rst_n scan_en scan_mode scan_in* scan_out* bist_* apb_clk apb_rst_n apb_*}
set west_pins {sym_*}
set east_pins {tap_*}

# ROUTING LAYERS
# Metal1 carries only the rails and pin access. TopMetal2 belongs to the chip.
set signal_layer_min Metal2
set signal_layer_max Metal5
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer TopMetal1
set chip_layers {TopMetal2}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# POWER GRID
set rail_width 0.44
set stripe_metal5_width 1.6
set stripe_metal5_pitch 75.6
set stripe_top_width 2.2
set stripe_top_pitch 75.6
set macro_stripe_width 1.6
set macro_stripe_pitch 20.16

# LANES
set lane_patterns {
  correlator {^u_correlator\.g_lane\[(\d+)\]\.u_lane\.(.+)$}
  solver     {^u_solver\.g_lane\[(\d+)\]\.u_lane\.(.+)$}
}
set lane_rows_max {correlator 80 solver 64}
set lane_row_span {0.10 0.96}          ;# of the lower arm's width
set lane_column_gap 4.8
set lane_tolerance_rows 2

# SCAN
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} apb_clk {15}}
set scan_buffer sg13g2_buf_2

# PLACEMENT AND REPAIR
set place_density 0.62
set utilization_limit 0.52
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set setup_margin 0.0

# SPARE CELLS
set spare_pitch 180.0
set spare_reach 150.0
set spare_legalization 20.0            ;# allowance for the clusters' move in legalization
set spare_sample 20.0

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks. Buffers are
# sized by their load, and the clock-pin slew bar is sign-off's at the typical corner.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_8
set cts_tree_buffer sg13g2_buf_8
set cts_leaf_buffer sg13g2_buf_2
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_buffer_distance 250
set cts_wire_max 300
set clock_slew_bar 0.150
set clock_slew_margin {cts 0.030 eco 0.020}
set hold_margin 0.08
# The routed ECO repairs data slews to 10% under the constraints' 1.0 ns, since the antenna rounds
# after it reroute nets and add diodes (13 pins reached 1.063 ns at sign-off without a margin).
set eco_slew_margin 10

# ROUTING
set congestion_iterations 50
set antenna_iterations 5
set antenna_margin 10
set route_end_iteration 64

# PARASITICS
# The kit's extraction rules are nominal. Capacitance is scaled by the spread of its other rule sets.
set extraction_rules IHP_rcx_patterns.rules
set capacitance_spread {slow 1.12 fast 0.88 typical 1.0}

# DECAPS AND FILL
# Decap cells fill the rows' gaps before detailed routing, for the Activ density.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
