# qdrc_channel flow settings

# Design
set design qdrc_channel
set sdc constraints/qdrc_channel_func.sdc

# Floorplan
# The outline was frozen with the RTL: a core of 515 rows of 1470 sites
# (79.380 x 139.050 um) inside a 1.08 um margin, a die of 81.540 x 141.210 um.
# It was sized to hold the placed cells at 58%: placement adds taps, ties and
# repair buffers, which grew the synthesized area with scan flops by 3.8%, so
# 4% was allowed on top of it, in the plan's 64 x 112 um shape. The floorplan
# now keeps the frozen core, and stops if the synthesized cells would fill it
# outside the utilization band.
set frozen_die {81.540 141.210}
set core_sites 1470
set core_rows 515
set utilization_band {54 62}
set placement_growth 1.04
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
# Each entry is a list of port patterns and its place: edge, then the span along
# that edge as shares of its length. The first entry that matches a port holds.
set pin_layer M5
set side_pin_layer M4
set pin_sides {
  ck_core                                         {north 0.5 0.5}
  {scan_* test_mode}                              {west 0.0 1.0}
  phy_a_*                                         {south 0.0 0.5}
  phy_b_*                                         {south 0.5 1.0}
  {phy_cfg phy_pe_n}                              {south 0.0 1.0}
  {cmd_a_* stg_a_* rsp_a_* log_a_*}               {north 0.0 0.5}
  {cmd_b_* stg_b_* rsp_b_* log_b_*}               {north 0.5 1.0}
  {core_rst_n log_*}                              {north 0.0 1.0}
}
set pin_corner_space 2.0

# Power grid
# Rails on M1 and M2 follow the rows; M5 and M6 straps carry the supply, and the
# block's supply pins are its M6 straps, so nothing is drawn above M6.
set grid_pin_layer M6
set grid_rail_width 0.018
set grid_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}

# Scan
# Chains per clock domain, in the order of their scan ports. ck_core takes all
# but the last four, which go two to phy_a_rclk and two to phy_b_rclk.
set scan_twins {DFFHQNx SDFHx DFFLQNx SDFLx}
set scan_enable scan_en
set scan_chains {ck_core * phy_a_rclk 2 phy_b_rclk 2}
set scan_max_length 600
set scan_async_inputs {phy_pe_n}

# Placement
set port_buffer BUFx4_ASAP7_75t_R
set place_density 0.70
set place_repair_timing 1

# Clock tree
# LVT buffers of one large size keep ck_core near the 200 ps that the partition
# holds of the insertion plan; RVT or smaller buffers came out 20 to 60 ps later.
# Clock wires are estimated on M5, and the trunks route on M4 to M6.
set cts_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 32
set cts_cluster_diameter 40
set cts_wire_layer M5
set cts_route_layers M4-M6

# Only the roots get double spacing. Double-spaced trunks below them crossed
# the pick logic at its densest column and left two gcell edges over capacity.
set cts_spacing_rule root_only

# Insertion and skew limits (ps) of each clock at SS. ck_core may reach 600 ps
# from the top's pin, of which the top takes 230 ps to this partition's pin.
set clock_limits {
  ck_core    {insertion 370 skew 100}
  phy_a_rclk {insertion 350 skew 80}
  phy_b_rclk {insertion 350 skew 80}
}

# Skew schedule
# The issue registers and their staging read duplicates are clocked late, for
# the payload multiplexer that branches off the pick loop. Every leaf net that
# reaches them gets one buffer in front of them. The planned offsets (ps) are
# taken against the mean arrival of the other ck_core registers.
set skew_groups {
  issue {
    clock ck_core
    registers {u_scheduler.iss_* u_scheduler.stg_*_rd_*}
    cell BUFx4_ASAP7_75t_R
    stages 1
    plan {ss 40 ff 20}
  }
}
set skew_tolerance 20
set skew_limit 150

# Timing repair
# Setup and hold are repaired at SS and FF together, in both modes, so that
# the scan shift paths get their hold buffers too. Hold keeps 10 ps in hand,
# because flat timing of a block inside its top reads hold a few ps worse.
set repair_corners {ss ff}
set shift_sdc constraints/qdrc_channel_shift.sdc
set hold_margin 10
set hold_buffer_limit 8.0
set slvt_limit 28.0

# Routing layers
set route_min_layer M2
set route_max_layer M6
set supply_max_layer M6
set route_layer_adjustment 0.25

# Fill
# Each threshold has its own fillers, whose implant matches that of its neighbours.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
