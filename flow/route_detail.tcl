# Detailed routing

source flow/$::env(FLOW_LEVEL)/settings.tcl
set kit_corners $repair_corners
source flow/kit.tcl
source flow/report.tcl
load_stage 11_route_global
set ::clock_tree_built 1
read_modes [list func $sdc shift $shift_sdc]
source $kit/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_route_layers
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_min_layer \
  -top_routing_layer $route_max_layer -verbose 1
global_connect

save_stage 12_route_detail

# Extract
# The database and its DEF are written first, because extraction drops the
# router's patches. The ECO stage times the routed design from this file.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef [stage_file 12_route_detail spef]
read_spef [stage_file 12_route_detail spef]
report_stage 12_route_detail

flow_verdict
