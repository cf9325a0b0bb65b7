# Timing repair behind the clock tree

source flow/$::env(FLOW_LEVEL)/settings.tcl
set kit_corners $repair_corners
source flow/kit.tcl
source flow/report.tcl
load_stage 9_skew

# Read the constraints again
# With the tree built, the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_modes [list func $sdc shift $shift_sdc]
relieve_input_hold
source $kit/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_route_layers
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
report_scenes "before repair"

# Keep the clock network
# Repair would otherwise resize tree buffers and move the scheduled offsets.
set_dont_touch [clock_network_cells]

# Repair slew, load and fanout
# Both modes hold scan_en constant, so its tree would go unchecked. It is
# timed as switching in the functional mode for this repair, because it does
# switch between shift and capture.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable]

# Repair setup
estimate_parasitics -placement
repair_timing -setup

# Repair hold
# Hold buffers are counted by name after every later stage.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
global_connect
flow_check [expr {![catch {check_placement -verbose} message]}] "the placement is legal"
flow_check [expr {[open_supply_pins] == 0}] "every supply pin is connected"

save_stage 10_repair

# Report
estimate_parasitics -placement
report_stage 10_repair

flow_verdict
