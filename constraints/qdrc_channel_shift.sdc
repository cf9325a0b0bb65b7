# qdrc_channel scan shift mode

# Scan clocks
# Every clock port carries the 100 MHz scan clock in shift mode.
create_clock -name ck_core -period 10000 [get_ports ck_core]
create_clock -name phy_a_rclk -period 10000 [get_ports phy_a_rclk]
create_clock -name phy_b_rclk -period 10000 [get_ports phy_b_rclk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test pins
# Shift mode holds scan enable and test mode high, so every scan flop takes its
# scan input and every clock gate stays open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Port budgets
# The tester owns 40% of the scan period at every port, on the clock that
# captures or launches the port's data.
set core [at_mean_arrival ck_core]
set core_inputs [get_ports -filter "direction == input" {core_rst_n cmd_* stg_*_rd_data*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {cmd_* stg_* rsp_* log_* phy_*}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
foreach port {a b} {
  set read [get_ports "phy_${port}_qvld phy_${port}_rdata* phy_${port}_rdinv*"]
  set_input_delay {*}[at_mean_arrival phy_${port}_rclk] -max 4000 $read
  set_input_delay {*}[at_mean_arrival phy_${port}_rclk] -min 0 $read
}

# Scan ports
# The last four chains shift on the read clocks, two on phy_a_rclk and then two
# on phy_b_rclk, and all others on ck_core.
set chains [llength [get_ports {scan_in[*]}]]
set chain_clocks [list {*}[lrepeat [expr {$chains - 4}] ck_core] phy_a_rclk phy_a_rclk phy_b_rclk phy_b_rclk]
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay {*}$clock -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# PE#
# phy_pe_n is asynchronous and enters a two-flop synchronizer. It is taken to
# change at the clock edge, its wire to the first stage is bounded to 1000 ps,
# and it has no hold check.
set_input_delay {*}$core 0 [get_ports phy_pe_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports phy_pe_n]
set_false_path -hold -from [get_ports phy_pe_n]

# Crossings
# The read clocks stay asynchronous to ck_core in shift mode too, and no chain
# crosses between them. Capture paths across the domains keep the functional
# bound of 1000 ps and have no hold check.
foreach read_clock {phy_a_rclk phy_b_rclk} {
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks $read_clock] -to [get_clocks ck_core]
  set_false_path -hold -from [get_clocks $read_clock] -to [get_clocks ck_core]
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks ck_core] -to [get_clocks $read_clock]
  set_false_path -hold -from [get_clocks ck_core] -to [get_clocks $read_clock]
}
