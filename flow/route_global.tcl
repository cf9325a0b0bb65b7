# Global routing

source flow/$::env(FLOW_LEVEL)/settings.tcl
set kit_corners $repair_corners
source flow/kit.tcl
source flow/report.tcl
load_stage 10_repair
set ::clock_tree_built 1
read_modes [list func $sdc shift $shift_sdc]
relieve_input_hold
source $kit/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_route_layers
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_layer_adjustment
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Route and find the gcells over capacity
# The router writes its congestion report only where gcells overflow, and a
# route that can't fit its wires at all stops with an error. It runs every
# round it may, rather than end early on a few crowded gcells.
proc route_overflow {report} {
  file delete $report
  if {[catch {global_route -congestion_iterations 50 -congestion_report_file $report} message]} {
    error "flow: global route does not converge: $message"
  }
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  set text [read $file]
  close $file
  lmap {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    list $x0 $y0 $x1 $y1
  }
}

# Spread the cells around crowded gcells
# Cells within 2 um of each gcell get a site of padding on both sides for one
# legalization, which opens tracks where repair packed the rows too tightly.
proc spread_cells {boxes} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {2 * $micron}]
  set names {}
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $micron)} }] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed] &&
          [$bbox xMax] > $x0 - $reach && [$bbox xMin] < $x1 + $reach &&
          [$bbox yMax] > $y0 - $reach && [$bbox yMin] < $y1 + $reach} {
        lappend names [$inst getName]
      }
    }
  }
  set cells [get_cells [lsort -unique $names]]
  set_placement_padding -instances $cells -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  puts "flow: spread [llength $cells] cells around [llength $boxes] crowded gcells"
}

# Route
# The first route judges the placement as it comes from the tree, so it
# must fit without help.
set crowded [route_overflow $reports/congestion.rpt]
flow_check [expr {[llength $crowded] == 0}] "the first global route leaves no gcell over capacity ([llength $crowded])"
flow_verdict

# Repair on the routed wires
# Routes are longer than the placement's estimate, so setup and hold are
# repaired again before the final route.
estimate_parasitics -global_routing
report_scenes "global route"
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# Route again for the detailed router
# Repair adds and grows cells, so a few gcells may overflow now. Up to three
# rounds spread the cells around them and route again.
set crowded [route_overflow $reports/congestion_final.rpt]
for {set round 1} {$round <= 3 && [llength $crowded]} {incr round} {
  spread_cells $crowded
  set crowded [route_overflow $reports/congestion_final.rpt]
}
flow_check [expr {[llength $crowded] == 0}] "the final global route leaves no gcell over capacity ([llength $crowded])"

# Repair antennas
# The technology LEF gives the antenna rules. The check then runs on the guides.
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
puts "flow: $antennas nets break the antenna rules on the global routes"
if {$antennas} {
  repair_antennas -ratio_margin 30
  detailed_placement
  global_connect
}

flow_check [expr {![catch {check_placement -verbose} message]}] "the placement is legal"
flow_check [expr {[open_supply_pins] == 0}] "every supply pin is connected"

save_stage 11_route_global

# Report
estimate_parasitics -global_routing
report_stage 11_route_global

flow_verdict
