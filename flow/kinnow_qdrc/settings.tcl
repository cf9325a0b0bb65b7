# kinnow_qdrc flow settings

# Design
set design kinnow_qdrc
set sdc constraints/kinnow_qdrc_func.sdc

# Partition views
# The partition's abstract and its slow-corner timing view come from the
# partition's own flow. Every stage reads them, because the partition is timed
# by its view at this level.
set partition qdrc_channel
set partition_lef $::env(FLOW_PARTITION_LEF)
set partition_lib $::env(FLOW_PARTITION_LIB)
read_lef $partition_lef
read_liberty $partition_lib

# Floorplan
# The partitions stand in a row on the south edge, above the strip that holds
# the PHY pins. Their size is read from the abstract. Heights are in um and are
# rounded up to whole rows.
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
# A partition's x is a multiple of the M5 pitch and of the site width, so that
# its pins lie on the top's M5 tracks.
set partition_step 0.432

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
set grid_pin_layer M7
set grid_rail_width 0.018
set grid_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7}
  M6 {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7}
}
set grid_top_strap_width 0.544
set grid_top_strap_spacing 0.544
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7}}
set grid_cut_pitch {M6 {0.078 0.078}}
set sram_straps {-width 0.12 -spacing 0.2 -pitch 2.0 -offset 0.6}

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
