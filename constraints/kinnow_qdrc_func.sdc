# kinnow_qdrc functional mode

# ck_core
create_clock -name ck_core -period 1000 [get_ports ck_core]

# aclk
# aclk comes from the same PLL as ck_core at half its rate, and its rising edges
# meet every other ck_core edge at the pins. It enters on its own pin, so it is a
# primary clock on that port with the same zero phase, not a generated clock.
# No clock group separates the two, so the AXI engine's paths to and from the
# ck_core registers are timed as synchronous 2:1 paths.
create_clock -name aclk -period 2000 -waveform {0 1000} [get_ports aclk]

# Read clocks
# Each device port's read clock is asynchronous to ck_core. At this level it
# reaches only its partition's pin, where the partition's timing view checks the
# read data against it, so no path here crosses between it and ck_core. The
# crossings inside the partition are bounded by the partition's own constraints.
for {set channel 0} {$channel < 8} {incr channel} {
  foreach port {a b} {
    set name phy${channel}_${port}_rclk
    create_clock -name $name -period 1000 [get_ports $name]
  }
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test pins
# Scan enable and test mode are held low in functional operation, so the scan
# multiplexers select functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports -filter "direction == output" {phy*}]
set_load 10 [get_ports -filter "direction == output" {cl* s_axi_* scan_out*}]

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

# ck_core: clients
set client_inputs [get_ports -filter "direction == input" {cl*}]
set_input_delay {*}$core -max 515 $client_inputs
set_input_delay {*}$core -min 0 $client_inputs
set client_outputs [get_ports -filter "direction == output" {cl*}]
set_output_delay {*}$core -max 515 $client_outputs
set_output_delay {*}$core -min 0 $client_outputs

# ck_core: PHY commands and write data
set phy_outputs [get_ports -filter "direction == output" {phy*}]
set_output_delay {*}$core -max 375 $phy_outputs
set_output_delay {*}$core -min 0 $phy_outputs

# Read clocks: read data
for {set channel 0} {$channel < 8} {incr channel} {
  foreach port {a b} {
    set prefix phy${channel}_${port}
    set read [get_ports "${prefix}_qvld ${prefix}_rdata* ${prefix}_rdinv*"]
    set clock [at_mean_arrival ${prefix}_rclk]
    dict set reference ${prefix}_rclk $clock
    set_input_delay {*}$clock -max 375 $read
    set_input_delay {*}$clock -min 0 $read
  }
}

# aclk: AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" {s_axi_*}]
set_input_delay {*}$axi -max 940 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" {s_axi_*}]
set_output_delay {*}$axi -max 940 $axi_outputs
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
  set clock_name [lindex $chain_clocks $chain]
  set outside [expr {$clock_name eq "aclk" ? 800 : 400}]
  set port [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[dict get $reference $clock_name] -max $outside $port
  set_output_delay {*}[dict get $reference $clock_name] -min 0 $port
}

# Hold the scan inputs low
# In functional operation the scan inputs are held low, and the flops' scan
# multiplexers do not select them. This keeps the long wires from the west edge
# to every partition out of the 1 GHz checks, and shift mode times them.
set_case_analysis 0 [get_ports scan_in*]

# Leave the scan outputs unread
# Functional operation never reads the scan outputs, so their paths are false
# in this mode. Shift mode times them.
set_false_path -to [get_ports scan_out*]

# Resets
# core_rst_n and aresetn are asynchronous at the pins and each enters a two-flop
# synchronizer. Each is taken to change at its clock's edge, its wire to the first
# stage is bounded to one ck_core period, and it has no hold check.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$axi 0 [get_ports aresetn]
set_max_delay -ignore_clock_latency 1000 -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]

# PE#
# Each phy<c>_pe_n is asynchronous and goes straight to its partition's
# synchronizer. It is bounded like the resets and has no hold check.
set parity_errors [get_ports phy*_pe_n]
set_input_delay {*}$core 0 $parity_errors
set_max_delay -ignore_clock_latency 1000 -from $parity_errors
set_false_path -hold -from $parity_errors
