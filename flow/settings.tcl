# Layout settings for dmx_top

# Run
set threads 4
set design_top dmx_top

# Kit
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set allowed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set signal_layers {Metal2 TopMetal1}
set fb_master RM_IHPSG13_1P_256x32_c2_bm_bist
set snapshot_master RM_IHPSG13_1P_256x48_c2_bm_bist

# Floorplan
set utilization 0.53
# The outline of releases 1.0 to 1.4 stays, because the chip's slot and the
# die-area limit are fixed: 312 rows whatever the netlist's area, so the
# self-test's cells raise the utilization instead of the die
set fixed_core_rows 312
set aspect 1.5
set core_margin_x 10.08
set core_margin_y 11.34
set keepout_fraction 0.07
set keepout_from_west 0.333333
set keepout_from_north 0.25
set keepout_layers {Metal1 Metal2 Metal3}
set net_pitch 0.4
set macro_halo 3.78
set pair_gap 7.56

# Pins
set edge_pin_layer_ew Metal3
set edge_pin_layer_ns Metal2
set west_pin_margin 7.56
set east_pin_pitch 1.68
set south_pin_pitch 2.88
set adc_lanes 8
set adc_lane_bits 12

# Power
set rail_width 0.44
set m5_strap_width 2.0
set m5_strap_pitch 60.48
set m5_macro_strap_pitch 20.16
set tm1_strap_width 4.0
set tm1_strap_pitch 60.48

# Scan
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_clock_chains {clk 7 fab_clk 1}
set scan_band 30.24
set scan_enable_buffer sg13g2_buf_8
set sync_first_stage_register first_stage

# Placement
set place_density 0.60
set report_paths 10

# Spares: one cluster's cells by type (master, count), its rows, the
# grid that spreads the clusters where logic is, a ring of clusters
# around the coefficient and AHB control, and one cluster at each control
# unit's registers
set spare_cluster {
  flop {sg13g2_sdfrbpq_1 1}
  clock_gate {sg13g2_slgcp_1 1}
  nand2 {sg13g2_nand2_1 2}
  nor2 {sg13g2_nor2_1 2}
  inv {sg13g2_inv_1 2}
  buf {sg13g2_buf_4 1}
  aoi21 {sg13g2_a21oi_1 1}
  aoi22 {sg13g2_a22oi_1 1}
  oai21 {sg13g2_o21ai_1 1}
  mux2 {sg13g2_mux2_1 1}
  xor2 {sg13g2_xor2_1 1}
  diode {sg13g2_antennanp 1}
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_cluster_rows 3
set spare_pitch {300 250}
set spare_gap_limit 210
set spare_logic_distance 60
set spare_focus {u_coef_ctrl.* u_ahb_regs.*}
set spare_focus_radius 70
set spare_focus_clocks {clk fab_clk clk fab_clk clk fab_clk clk fab_clk clk fab_clk}
set spare_units {
  u_frame_timing.*
  {g_subband?\[0?\].u_frame_buffer.*}
  {g_subband?\[1?\].u_frame_buffer.*}
  {g_subband?\[2?\].u_frame_buffer.*}
  u_snapshot.*
  {u_ahb_regs.hrdata*}
}

# Timing corners: cell views, then SRAM views
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set timing_modes {func shift}

# Clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Leaves take up to the fanout limit, since revision B takes its flop from
# the spares and needs no free slot on a leaf
set cts_leaf_size 8
set cts_leaf_diameter 60
set cts_max_skew 0.15
set clock_fanout_limit 8
set sram_clock_levels_up 0
set sram_clock_driver sg13g2_buf_8
set budget_inputs {adc_data[*] adc_valid frame_sync hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
set budget_outputs {sb0_* sb1_* sb2_* hreadyout hresp hrdata[*]}

# Timing repair. After the clock tree, paths with more than 0.3 ns of setup
# slack give cells back for power.
set power_recovery_percent 100
set power_recovery_margin 0.3
set port_buffer sg13g2_buf_4
set slew_margin 20
# slew limit on extracted wires, below the 1 ns of the constraints by the
# 1.12 that sign-off's slow corner puts on the capacitance
set routed_slew_limit 0.88
# rounds of repair and routing on the extracted wires
set eco_repair_passes 3
# routed nets at least this long (um) take a stronger driver
set long_net_length 1200
set long_net_drivers {sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4}
set cap_margin 10
set setup_margin 0.05
# The router's extraction read the worst section loop 0.12 ns better than
# sign-off's in run r66, so repair on the routes keeps that much in hand
set route_setup_margin 0.15
set hold_margin 0.065
set sram_hold_margin 0.1
set hold_delay_cell sg13g2_dlygate4sd3_1
set sram_output_buffer sg13g2_buf_4
set diode_cell sg13g2_antennanp

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set route_threads 8
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set extraction_rules IHP_rcx_patterns.rules
# Resistance of one cut in ohms, from the technology LEF. The database
# holds a tenth of it for Via1 to TopVia2, which read a 1.5 mm net in run
# r71 at 899 ohms where sign-off's extraction gave 1,501 and a slew of
# 1.083 ns, so the flow sets these before every extraction.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
