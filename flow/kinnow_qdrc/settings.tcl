# kinnow_qdrc flow settings

# Design
set design kinnow_qdrc
set sdc constraints/kinnow_qdrc_func.sdc

# Partition views
# The partition is timed by its views at this level. The kit reads the
# abstract and each corner's view where a stage names these lists before it
# sources the kit, and a stage that read the kit first takes them here.
set partition qdrc_channel
set partition_lef $::env(FLOW_PARTITION_LEF)
set block_lefs [list $partition_lef]
set block_libraries [dict create ss $::env(FLOW_PARTITION_LIB)]
foreach {corner variable} {tt FLOW_PARTITION_TYPICAL_LIB ff FLOW_PARTITION_FAST_LIB} {
  if {[info exists ::env($variable)]} {
    dict set block_libraries $corner $::env($variable)
  }
}
if {[info exists kit]} {
  read_lef $partition_lef
  foreach corner $kit_corners {
    if {[llength $kit_corners] > 1} {
      read_liberty -corner $corner [dict get $block_libraries $corner]
    } else {
      read_liberty [dict get $block_libraries $corner]
    }
  }
}

# Floorplan
# The partitions stand in a row on the south edge, above the strip that holds
# the PHY pins. Their size is read from the abstract. Heights are in um and are
# rounded up to whole rows. The outline that they give was frozen with the
# RTL, and the floorplan stops if it comes out otherwise.
set frozen_die {755.460 237.600}
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set core_margin 1.08
set phy_strip 4.0
set channel_width 12.0
set end_margin 10.0
set gap_height 34.0
set band_margin 1.08
set north_height 27.0
set macro_halo {1.0 1.08}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Partition spacing
# A partition's x is a multiple of the M5 pitch and of the site width, and its
# y a multiple of the M4 pitch and of the row height, so that its pins lie on
# the top's M5 and M4 tracks. Off the M4 tracks, the router found no access to
# the scan pins on the partitions' west edges.
set partition_step 0.432
set partition_lift 2.16

# SRAMs
# Each channel's slice is cut in two halves, port a west and port b east. A half
# holds the staging SRAM, mirrored so that its pins face east, the port's logic,
# and the reorder SRAM, whose pins face west.
set sram fakeregfile_64x64
set sram_edge 1.0
set sram_roles {
  staging {west MY}
  reorder {east R0}
}

# M7 reserve
# The chip keeps one third of the M7 tracks over the whole block for its own
# buses. Every stripe pitch of 168 tracks starts with a routing blockage of 56
# tracks.
set reserve_layer M7
set reserve_pitch_tracks 168
set reserve_tracks 56

# Pins
# Client, PHY and clock pins are on M5, and the side pins on M4. Each PHY pin
# stands straight under its partition's pin.
set pin_layer M5
set side_pin_layer M4
set pin_corner_space 2.0
set clock_pins {ck_core core_rst_n}
set east_pins {aclk aresetn s_axi_*}
set west_pins {scan_* test_mode}

# Power grid
# Rails on M1 and M2, M5 and M6 straps over the top's own rows, and M7 straps
# between the reserved stripes, which are the block's supply pins. The
# partitions' M6 strap pins are joined from M7, and each SRAM's M4 pins by M5
# straps across it.
# The SRAM band draws most of the top's current (the sign-off's power gives a
# staging SRAM 7.5 mW), and the first grid, with M5 and M6 every 10.8 um, a
# pair of M7 straps in every second lane and 0.12 um straps over the SRAMs,
# dropped 4.25% on VDD there: the SRAMs' current ran up to 10 um along 0.288 um
# M6 straps to the next M7 pair, and rail stubs beside the SRAMs were 10 um
# from an M5 strap. So the M5 and M6 straps stand every 5.4 um, the SRAM straps
# are 0.216 um wide, and every lane holds a pair of M7 straps.
set grid_pin_layer M7
set grid_rail_width 0.018
set grid_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7}
}
set grid_top_strap_width 0.544
set grid_top_strap_spacing 0.544
set grid_top_strap_lanes 1
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7}}
set grid_cut_pitch {M6 {0.078 0.078}}
set sram_straps {-width 0.216 -spacing 0.2 -pitch 2.0 -offset 0.6}

# Scan
# The top's own chains take the last scan ports, after the partitions' chains:
# 31 on ck_core and then one on aclk.
set scan_twins {DFFHQNx SDFHx DFFLQNx SDFLx}
set scan_enable scan_en
set scan_chains {ck_core 31 aclk 1}
set scan_max_length 600
set scan_async_inputs {core_rst_n aresetn}

# Placement
set port_buffer BUFx4_ASAP7_75t_R
set place_density 0.60
set place_repair_timing 1

# Routing layers
set route_min_layer M2
set route_max_layer M7
set supply_max_layer M7

# Clock tree
# The tree takes the partitions' own insertion from their views, so that their
# pins are clocked about 200 ps ahead of the top's registers and flops in both
# levels see about the same arrival. The SRAMs stay off the tree while it is
# built, because the tree builder would give them a tree of their own that
# arrives well before the registers around them. Each then gets a buffer of
# its own beside its clock pins, fed from the register tree three levels above
# the leaves, which clocks it about 65 ps (SS) and 40 ps (FF) ahead of the
# registers, for the 50 ps of hold that its inputs need. Fed two levels up it
# came out 25 ps late at FF. The read clocks keep no buffer, so that each runs
# straight from its pin to the partition's pin with its data.
set cts_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 32
set cts_cluster_diameter 40
set cts_wire_layer M5
set cts_route_layers M4-M6
set cts_spacing_rule root_only
set sram_clock_pins {rclk wclk}
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set sram_clock_levels 3
set sram_clock_reach 1.5
set read_clock_ports phy*_rclk

# Skew groups
# The SRAMs form the top's one scheduled group, clocked early by the tree
# above, with its planned offset from the mean of the top's registers at SS
# and FF (ps). The flow builds the offset itself, and the project's clock
# check holds it to this plan.
set skew_groups {
  sram {
    clock ck_core
    registers {g_client*.u_client_port.u_staging.u_macro g_client*.u_client_port.u_reorder.u_macro}
    plan {ss -65 ff -40}
  }
}

# Insertion and skew limits (ps) of the top's own registers at SS
set clock_limits {
  ck_core {insertion 600 skew 100}
  aclk    {insertion 600 skew 100}
}

# Partition balance
# The tree builder balances the top's registers against the latest register
# in a partition's view, so the partitions' own registers come out about 60 ps
# ahead of the top's. Buffers in front of each partition's clock pin bring the
# mean arrival of its registers outside the skew groups, which the partition's
# measured skew report gives at each corner, to that of the top's registers.
set partition_delay_cell BUFx16f_ASAP7_75t_L
set partition_tolerance 10

# aclk balance
# aclk has a hundred registers and a short tree of its own. Buffers in front
# of it delay it to the mean arrival of the ck_core registers that it exchanges
# data with, within the tolerance (ps). They are LVT like the ck_core tree,
# because an RVT chain balanced at SS came out 52 ps early at FF.
set aclk_delay_cell BUFx4_ASAP7_75t_L
set aclk_tolerance 15

# Timing repair
# Setup and hold are repaired at SS and FF together, in both modes. Most hold
# buffers go to the inputs, whose delays count from a reference register with
# the derates between, to the SRAM inputs, whose view asks for 50 ps of hold,
# and to the scan paths. Hold repair keeps no slack in hand, and its margin
# lies just under zero, so that ends which meet hold narrowly get no more
# padding. Every end that an earlier round had padded took another buffer at
# global route (3,900 at a margin of 10 ps, 3,600 at 3 ps and at 0), and the
# hold buffers went over their share of the area.
set repair_corners {ss ff}
set shift_sdc constraints/kinnow_qdrc_shift.sdc
set hold_margin -0.01
set repair_input_hold_relief 20
set repair_input_hold_ports {
  ck_core {cl*_req_* cl*_rsp_ready}
}
set hold_buffer_limit 10.0
set slvt_limit 28.0

# Global routing
set route_layer_adjustment 0.25

# Engineering change
# The routed top is repaired where setup is within 10 ps, because sign-off read
# the top's worst setup 3.4 ps below the flow's, and hold where it is within
# 2 ps, for the difference between the flow's repair and flat timing. Hold
# repair keeps the same 10 ps of setup: with the delay cells and nothing kept,
# it took the write flag's path into a staging SRAM to 2.9 ps at SS.
set eco_setup_margin 10
set eco_hold_margin 2

# In flat timing across both levels the ports' reference, the mean of every
# ck_core register, lies a few ps earlier at FF than the top's own, because
# the partitions' registers arrive early there. The client inputs missed hold
# by up to 2.0 ps there, and sign-off, which takes each corner's reference
# alone, read them down to -0.8 ps at FF. With 5 ps more hold, a later layout
# still missed by 0.1 ps in flat timing (cl12_rsp_ready into its response
# tag), so their paths are repaired for 8 ps more hold than the constraints
# ask. The write data and the write flag take the margin too, because they end
# at flops and a clock gate, now that the write data is registered ahead of
# the staging SRAM. The ECO may use the kit's delay cells for this, since the
# same margin on every input with buffers alone took 3,800 cells and the hold
# buffers over their share.
set eco_input_hold_ports {
  ck_core {cl*_req_* cl*_rsp_ready}
}
set eco_hold_cells {HB*xp67_ASAP7_75t_*}
set eco_input_hold_margin 8

# Fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
