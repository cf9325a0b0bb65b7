# Clock tree

source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/clocks.tcl
load_stage 7_place_detail
read_constraints $sdc
source $kit/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_route_layers
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

# Build the trees
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_buffer -apply_ndr $cts_spacing_rule \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]
global_connect

# Legalize
detailed_placement
flow_check [expr {![catch {check_placement -verbose} message]}] "the placement is legal"
flow_check [expr {[open_supply_pins] == 0}] "every supply pin is connected"

save_stage 8_cts

# Check insertion and skew
# Arrivals are taken at every register clock pin, midway between early and
# late, with the wires estimated from the placement.
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
report_cts -out_file $reports/cts.txt
estimate_parasitics -placement
set scene [lindex [scene_names] 0]
set summary [open $reports/cts_summary.txt w]
foreach {clock limits} $clock_limits {
  set arrivals [lmap pin [clock_sinks $clock] { clock_arrival $pin $clock $scene }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
  set line [format "%s sinks %d mean_ps %.1f latest_ps %.1f skew_ps %.1f" \
    $clock [llength $arrivals] [mean $arrivals] $latest $skew]
  puts $summary $line
  puts "cts: $line"
  flow_check [expr {$latest <= [dict get $limits insertion]}] "$clock insertion [format %.1f $latest] ps, at most [dict get $limits insertion]"
  flow_check [expr {$skew <= [dict get $limits skew]}] "$clock skew [format %.1f $skew] ps, at most [dict get $limits skew]"
}
close $summary

flow_verdict
