# Detailed placement

source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
load_stage 6_place_global
read_constraints $sdc
source $kit/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer
estimate_parasitics -placement

# Repair slew, load and fanout
repair_design

# Repair setup
if {$place_repair_timing} {
  estimate_parasitics -placement
  repair_timing -setup
}

# Legalize
detailed_placement
improve_placement
optimize_mirroring
global_connect
flow_check [expr {![catch {check_placement -verbose} message]}] "the placement is legal"
flow_check [expr {[open_supply_pins] == 0}] "every supply pin is connected"

save_stage 7_place_detail

# Report timing
# Clocks are ideal until the tree is built; the SDC's derates give the 5% OCV.
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt
report_design_area > $reports/place_area.txt
array set count {R 0 L 0 SL 0 other 0}
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    set vt other
  }
  incr count($vt)
}
set cells [expr {$count(R) + $count(L) + $count(SL) + $count(other)}]
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $summary [format "cells %d\ncell_area_um2 %.1f\nrvt %d\nlvt %d\nslvt %d\nslvt_pct %.1f" \
  $cells $area $count(R) $count(L) $count(SL) [expr {100.0 * $count(SL) / $cells}]]
close $summary
flow_check [expr {$count(SL) <= 0.28 * $cells}] "SLVT cells are within the specification's 28%"
report_wns
report_tns
report_worst_slack -min
report_design_area

flow_verdict
