# qdrc_channel functional mode

# ck_core
create_clock -name ck_core -period 1000 [get_ports ck_core]

# Read clocks
create_clock -name phy_a_rclk -period 1000 [get_ports phy_a_rclk]
create_clock -name phy_b_rclk -period 1000 [get_ports phy_b_rclk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test pins
# Scan enable and test mode are held low in functional operation, so the scan
# multiplexers select functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set phy_outputs [get_ports -filter "direction == output" {phy_*}]
set_load 5 $phy_outputs
set_load 10 [get_ports -filter "direction == output" {cmd_* stg_* rsp_* log_* scan_out*}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# ck_core: top interface
# Every top-side signal is registered on both sides of the boundary. The top's
# share is 300 ps: clock to output of its register at SS, its output buffer and
# about 35 um of wire with one repeater across the gap. That leaves 670 ps after
# uncertainty for the partition's own buffer and wire to or from its register.
set core [at_mean_arrival ck_core]
set top_inputs [get_ports -filter "direction == input" {core_rst_n cmd_*}]
set_input_delay {*}$core -max 300 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set top_outputs [get_ports {cmd_*_credit stg_*_rd_valid stg_*_rd_slot* stg_*_free_* rsp_* log_*}]
set_output_delay {*}$core -max 300 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# ck_core: staging read data
# stg_x_rd_data comes straight from the staging SRAM's read pins. Its clock to
# data is 218 ps in the typical-only view, 240 ps with the 10% derate for such a
# view, and about 60 um of wire with one repeater from the SRAM band to this
# edge adds 130 ps, so the top takes 370 ps and the partition keeps 600 ps.
set_input_delay {*}$core -max 370 [get_ports {stg_*_rd_data*}]
set_input_delay {*}$core -min 0 [get_ports {stg_*_rd_data*}]

# ck_core: PHY commands and write data
# The PHY's budget is 375 ps at the top's pins. The partition takes 20 ps more
# for the strip wiring between its south pins and the top's PHY pins.
set_output_delay {*}$core -max 395 $phy_outputs
set_output_delay {*}$core -min 0 $phy_outputs

# phy_a_rclk: read data
set read_a [get_ports {phy_a_qvld phy_a_rdata* phy_a_rdinv*}]
set_input_delay {*}[at_mean_arrival phy_a_rclk] -max 395 $read_a
set_input_delay {*}[at_mean_arrival phy_a_rclk] -min 0 $read_a

# phy_b_rclk: read data
set read_b [get_ports {phy_b_qvld phy_b_rdata* phy_b_rdinv*}]
set_input_delay {*}[at_mean_arrival phy_b_rclk] -max 395 $read_b
set_input_delay {*}[at_mean_arrival phy_b_rclk] -min 0 $read_b

# Scan ports
# The last four chains shift on the read clocks, two on phy_a_rclk and then two
# on phy_b_rclk, and all others on ck_core. The ports keep 40% of the period
# outside, as in shift mode.
set chains [llength [get_ports {scan_in[*]}]]
set chain_clocks [list {*}[lrepeat [expr {$chains - 4}] ck_core] phy_a_rclk phy_a_rclk phy_b_rclk phy_b_rclk]
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay {*}$clock -max 400 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 400 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# PE#
# phy_pe_n is asynchronous and enters a two-flop synchronizer. It is taken to
# change at the clock edge, its wire to the first stage is bounded to one period,
# and it has no hold check.
set_input_delay {*}$core 0 [get_ports phy_pe_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports phy_pe_n]
set_false_path -hold -from [get_ports phy_pe_n]

# Crossings
# The read clocks are asynchronous to ck_core. The Gray write pointers and the
# reset into each read domain cross through synchronizers, and the FIFO words are
# read only once the synchronized pointer shows them, so every crossing is bounded
# to one period of the faster clock and has no hold check.
foreach read_clock {phy_a_rclk phy_b_rclk} {
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks $read_clock] -to [get_clocks ck_core]
  set_false_path -hold -from [get_clocks $read_clock] -to [get_clocks ck_core]
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks ck_core] -to [get_clocks $read_clock]
  set_false_path -hold -from [get_clocks ck_core] -to [get_clocks $read_clock]
}
