# Fill and final database

source flow/$::env(FLOW_LEVEL)/settings.tcl
set kit_corners $repair_corners
source flow/kit.tcl
source flow/report.tcl
load_stage 13_eco
set ::clock_tree_built 1
read_modes [list func $sdc shift $shift_sdc]
source $kit/setRC.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Fill the rows
filler_placement $fill_cells
global_connect
flow_check [expr {![catch {check_placement -verbose} message]}] "the placement is legal"
flow_check [expr {[open_supply_pins] == 0}] "every supply pin is connected"

# Check the routing
set violations [routing_violations $reports/final_drc.rpt]
flow_check [expr {$violations == 0}] "the routing breaks no rule ($violations violations)"
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
flow_check [expr {$antennas == 0}] "no net breaks the antenna rules ($antennas)"

# Write the final database
# The DEF and netlist are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_sdc -mode func [stage_file final sdc]

# Extract and report
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_stage final

# Check the scan enable tree as it switches
# Both modes hold scan_en constant, so the limits are checked once more with
# it free.
unset_case_analysis [get_ports $scan_enable]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set violations [regexp -all -line {VIOLATED} $limits]
puts -nonewline $limits
flow_check [expr {$violations == 0}] "with $scan_enable free, no pin breaks a slew or load limit ($violations)"

flow_verdict
