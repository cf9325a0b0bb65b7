# kinnow_qdrc scan shift mode

# Scan clocks
# Every clock port carries the 100 MHz scan clock in shift mode, ck_core and
# aclk in phase as in functional operation.
create_clock -name ck_core -period 10000 [get_ports ck_core]
create_clock -name aclk -period 10000 [get_ports aclk]
for {set channel 0} {$channel < 8} {incr channel} {
  foreach port {a b} {
    set name phy${channel}_${port}_rclk
    create_clock -name $name -period 10000 [get_ports $name]
  }
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test pins
# Shift mode holds scan enable and test mode high, so every scan flop takes its
# scan input and every clock gate stays open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
# The tester loads every output alike in shift mode, the PHY ports too.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# The SRAM has a typical view alone, so its delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
# Clock references
# Each reference times every register of its clock again, so it is taken once a
# clock and kept for the ports and chains below.
set core [at_mean_arrival ck_core]
set axi [at_mean_arrival aclk]
set reference [dict create ck_core $core aclk $axi]

# Port budgets
# The tester owns 40% of the scan period at every port, on the clock that
# launches or captures the port's data.
set core_inputs [get_ports -filter "direction == input" {cl*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {cl* phy*}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
for {set channel 0} {$channel < 8} {incr channel} {
  foreach port {a b} {
    set prefix phy${channel}_${port}
    set read [get_ports "${prefix}_qvld ${prefix}_rdata* ${prefix}_rdinv*"]
    set clock [at_mean_arrival ${prefix}_rclk]
    dict set reference ${prefix}_rclk $clock
    set_input_delay {*}$clock -max 4000 $read
    set_input_delay {*}$clock -min 0 $read
  }
}
set axi_inputs [get_ports -filter "direction == input" {s_axi_*}]
set_input_delay {*}$axi -max 4000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" {s_axi_*}]
set_output_delay {*}$axi -max 4000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan ports
# Each partition takes as many scan ports as it has, in channel order, and the
# top's own chains take the rest. A partition's last four chains shift on its
# read clocks, two on phy<c>_a_rclk and then two on phy<c>_b_rclk, and the others
# on ck_core. The top's last chain shifts on aclk and the others on ck_core.
set chains [llength [get_ports {scan_in[*]}]]
set channel_chains [llength [get_pins {u_channel0/scan_in[*]}]]
set chain_clocks {}
for {set channel 0} {$channel < 8} {incr channel} {
  lappend chain_clocks {*}[lrepeat [expr {$channel_chains - 4}] ck_core] \
    phy${channel}_a_rclk phy${channel}_a_rclk phy${channel}_b_rclk phy${channel}_b_rclk
}
lappend chain_clocks {*}[lrepeat [expr {$chains - 8 * $channel_chains - 1}] ck_core] aclk
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [dict get $reference [lindex $chain_clocks $chain]]
  set_input_delay {*}$clock -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# core_rst_n and aresetn are asynchronous and each enters a two-flop
# synchronizer. They keep the functional bound of 1000 ps to the first stage and
# have no hold check.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$axi 0 [get_ports aresetn]
set_max_delay -ignore_clock_latency 1000 -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]

# PE#
# Each phy<c>_pe_n is asynchronous and goes straight to its partition's
# synchronizer, bounded like the resets, with no hold check.
set parity_errors [get_ports phy*_pe_n]
set_input_delay {*}$core 0 $parity_errors
set_max_delay -ignore_clock_latency 1000 -from $parity_errors
set_false_path -hold -from $parity_errors
