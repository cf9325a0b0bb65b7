# Engineering change on the routed database

source flow/$::env(FLOW_LEVEL)/settings.tcl
set kit_corners $repair_corners
source flow/kit.tcl
source flow/report.tcl
load_stage 12_route_detail
set ::clock_tree_built 1
read_modes [list func $sdc shift $shift_sdc]
source $kit/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_route_layers
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# Time the routed design
# The parasitics are those extracted after detailed routing. This session
# extracts nothing itself, so the router's patches stay in the database.
read_spef [stage_file 12_route_detail spef]
report_scenes "routed"
# A level may ask for margins, else the ECO repairs misses alone.
foreach margin {eco_setup_margin eco_hold_margin} {
  if {![info exists $margin]} {
    set $margin 0
  }
}
# Free the level's hold cells
# A delay cell gives more hold per area than the buffers that the kit leaves
# free, so the ECO can pad many ends within the level's share of hold buffers.
if {[info exists eco_hold_cells]} {
  unset_dont_use $eco_hold_cells
  puts "eco: hold repair may use $eco_hold_cells"
}

# Ask for more hold at the pins that a level names
# The clock's own hold uncertainty at these pins is raised to the level's
# figure in every mode, so that repair pads their paths alone.
if {[info exists eco_hold_pins]} {
  set pins [get_pins $eco_hold_pins]
  if {![llength $pins]} {
    error "eco: no pin matches $eco_hold_pins"
  }
  foreach {mode file} [list func $sdc shift $shift_sdc] {
    set_mode $mode
    set_clock_uncertainty -hold $eco_pin_hold_uncertainty $pins
  }
  set_mode func
  puts "eco: hold uncertainty $eco_pin_hold_uncertainty ps at [llength $pins] pins"
}
# Ask for more hold at the inputs that a level names
# Each input's minimum delay is taken that far below the constraints' own, on
# the same clock reference, in every mode, so that repair pads input paths alone.
if {[info exists eco_input_hold_ports]} {
  foreach {mode file} [list func $sdc shift $shift_sdc] {
    set_mode $mode
    dict for {clock patterns} $eco_input_hold_ports {
      set ports [get_ports -filter "direction == input" $patterns]
      if {![llength $ports]} {
        error "eco: no input matches $patterns"
      }
      set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$eco_input_hold_margin}] $ports
    }
  }
  set_mode func
  puts "eco: inputs padded for $eco_input_hold_margin ps more hold"
}
set setup_miss [expr {[worst_slack -max] < $eco_setup_margin}]
set hold_miss [expr {[worst_slack -min] < $eco_hold_margin}]
set markers [routing_violations $reports/eco_drc_before.rpt]
puts "eco: setup [expr {$setup_miss ? "misses" : "met"}], hold [expr {$hold_miss ? "misses" : "met"}], $markers routing violations"

if {$setup_miss || $hold_miss} {
  # Note each cell's master and place
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair in place
  # Only new and resized cells may move, so the placed cells are locked
  # around legalization and released after it.
  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
        [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Route the touched nets again
  # Each net on a new, resized or moved cell loses its wires, so that the
  # router draws it afresh from the new guides.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $route_min_layer \
    -top_routing_layer $route_max_layer -verbose 1
} elseif {$markers} {
  # Clear the router's last violations
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $route_min_layer \
    -top_routing_layer $route_max_layer -verbose 1
} else {
  puts "eco: nothing to change"
}

flow_check [expr {![catch {check_placement -verbose} message]}] "the placement is legal"
flow_check [expr {[open_supply_pins] == 0}] "every supply pin is connected"

save_stage 13_eco

# Report on fresh parasitics
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef [stage_file 13_eco spef]
read_spef [stage_file 13_eco spef]
report_stage 13_eco

flow_verdict
