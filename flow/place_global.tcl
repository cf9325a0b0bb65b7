# Global placement

source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
load_stage 5_scan_stitch
read_constraints $sdc
source $kit/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer
set block [ord::get_db_block]

# Buffer the ports
buffer_ports -buffer_cell $port_buffer
global_connect

# Place for timing
# It starts from the placement that the chains were stitched on.
global_placement -timing_driven -skip_initial_place -density $place_density

# Check the constraints
# Every endpoint must be timed, and every input other than a clock or a constant needs a delay.
with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops }
puts -nonewline $setup
flow_check [expr {![regexp {unconstrained endpoint|missing set_input_delay|missing set_output_delay|unclocked|combinational loop} $setup]}] \
  "constraints leave no endpoint, port or register untimed"

# Check the macros
# A macro must lie whole inside the core, fixed, on the rows' grid and clear of the others.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
  set site [[lindex [$block getRows] 0] getSite]
  set on_grid [expr {([$box xMin] - [$core xMin]) % [$site getWidth] == 0 &&
                     ([$box yMin] - [$core yMin]) % [$site getHeight] == 0}]
  set clear 1
  foreach other $macros {
    set apart [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$apart xMax] && [$apart xMin] < [$box xMax] &&
        [$box yMin] < [$apart yMax] && [$apart yMin] < [$box yMax]} {
      set clear 0
    }
  }
  flow_check [expr {$inside && $fixed && $on_grid && $clear}] "macro [$macro getName] is placed legally"
}
puts "flow: [llength $macros] macros"

# Check the supplies
set open_supplies [open_supply_pins]
flow_check [expr {$open_supplies == 0}] "every supply pin is connected ($open_supplies open)"

save_stage 6_place_global

# Check that the placement legalizes
# The saved stage keeps the global placement. This copy is legalized only to be
# checked, and its cells' rails must then reach the grid.
detailed_placement
flow_check [expr {![catch {check_placement -verbose} message]}] "the placement legalizes"
foreach net {VDD VSS} {
  flow_check [expr {![catch {check_power_grid -net $net} message]}] "the $net grid is whole"
}

flow_verdict
