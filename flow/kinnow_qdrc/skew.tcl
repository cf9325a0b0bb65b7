# kinnow_qdrc clock balance

source flow/kinnow_qdrc/settings.tcl
set kit_corners $repair_corners
source flow/kit.tcl
source flow/clocks.tcl
source flow/kinnow_qdrc/clocks.tcl
load_stage 8_cts
read_constraints $sdc
source $kit/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_route_layers
set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes [scene_names]
set slow [lindex $scenes 0]

# Find the crossing registers
# These are the ck_core registers that an aclk register feeds or is fed by,
# read off the paths between the two clocks.
proc path_ends {from to field} {
  with_output_to_variable text {
    report_checks -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 5000 -endpoint_path_count 100 -format short
  }
  lsort -unique [lmap {all name} [regexp -all -inline -line "^$field: (\\S+)" $text] { set name }]
}

set aclk_pins [register_sinks aclk]
set reached {}
foreach name [concat [path_ends aclk ck_core Endpoint] [path_ends ck_core aclk Startpoint]] {
  dict set reached $name 1
}
set crossing {}
foreach pin [register_sinks ck_core] {
  if {[dict exists $reached [get_full_name [get_property $pin instance]]]} {
    lappend crossing $pin
  }
}
puts "skew: [llength $aclk_pins] aclk registers exchange data with [llength $crossing] ck_core registers"
if {![llength $crossing]} {
  error "skew: no ck_core register exchanges data with aclk"
}

proc mean_arrival {pins clock scene} {
  mean [lmap pin $pins { clock_arrival $pin $clock $scene }]
}

# Read the partition's own insertion
# The partition's measured skew report gives the mean arrival of its ck_core
# registers outside the skew groups at each corner.
set report [read [open $::env(FLOW_PARTITION_SKEW)]]
set partition_insertion [dict create]
foreach {all corner mean} [regexp -all -inline {\* - ``ck_core``\s+- (\w+)\s+- \d+\s+- ([\d.]+)} $report] {
  dict set partition_insertion [string tolower $corner] $mean
}
foreach scene $scenes {
  if {![dict exists $partition_insertion $scene]} {
    error "skew: $::env(FLOW_PARTITION_SKEW) gives no ck_core mean arrival at $scene"
  }
}
puts "skew: partition insertion $partition_insertion"

# Delay each partition to the top's registers
# Each buffer goes between the partition's clock pin and the tree, and one is
# added only while it brings the partition nearer to the target.
set registers [register_sinks ck_core]
set top_mean [mean_arrival $registers ck_core $slow]
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $partition" *] -filter "name == ck_core"]
set delay_cells {}
foreach pin $partition_pins {
  set target [expr {$top_mean - [dict get $partition_insertion $slow]}]
  set arrival [clock_arrival $pin ck_core $slow]
  set before $arrival
  set step 0.0
  set added 0
  while {$target - $arrival > max($partition_tolerance, $step / 2.0) && $added < 10} {
    lappend delay_cells [insert_buffer -load_pins $pin -buffer_cell $partition_delay_cell \
      -buffer_name partition_delay -net_name partition_delay]
    incr added
    estimate_parasitics -placement
    set later [clock_arrival $pin ck_core $slow]
    set step [expr {$later - $arrival}]
    set arrival $later
  }
  puts [format "skew: %s from %.1f to %.1f ps with %d %s, target %.1f ps" [get_full_name $pin] $before $arrival $added \
    $partition_delay_cell $target]
}

# Delay aclk to the crossing registers
# Each buffer goes between the aclk pin and the chain before it, beside the
# pin, and one is added only while it brings aclk nearer to the target.
set port [$block findBTerm aclk]
set box [$port getBBox]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
set target [mean_arrival $crossing ck_core $slow]
set arrival [mean_arrival $aclk_pins aclk $slow]
puts [format "skew: aclk at %.1f ps, its crossing ck_core registers at %.1f ps" $arrival $target]
set added 0
set step 0.0
while {$target - $arrival > max($aclk_tolerance, $step / 2.0) && $added < 60} {
  lappend delay_cells [insert_buffer -net aclk -buffer_cell $aclk_delay_cell -location $location \
    -buffer_name aclk_delay -net_name aclk_delay]
  incr added
  estimate_parasitics -placement
  set later [mean_arrival $aclk_pins aclk $slow]
  set step [expr {$later - $arrival}]
  set arrival $later
}
puts [format "skew: %d %s in front of the aclk tree, aclk at %.1f ps" $added $aclk_delay_cell $arrival]

# Keep the delay cells
# Repair would otherwise size or remove them as ordinary buffers.
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}
global_connect

# Legalize
detailed_placement
flow_check [expr {![catch {check_placement -verbose} message]}] "the placement is legal"
flow_check [expr {[open_supply_pins] == 0}] "every supply pin is connected"

save_stage 9_skew

# Report the balance at every corner
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set summary [open $reports/skew_summary.txt w]
set srams [get_pins -of_objects [get_cells -filter "ref_name == $sram" *] -filter "name == [lindex $sram_clock_pins 0]"]
foreach scene $scenes {
  set top_mean [mean_arrival $registers ck_core $scene]
  set line [format "%s top_registers_mean_ps %.1f sram_offset_ps %.1f" $scene $top_mean [expr {[mean_arrival $srams ck_core $scene] - $top_mean}]]
  foreach pin $partition_pins {
    set offset [expr {[clock_arrival $pin ck_core $scene] + [dict get $partition_insertion $scene] - $top_mean}]
    append line [format " %s_offset_ps %.1f" [get_full_name [get_property $pin instance]] $offset]
  }
  puts $summary $line
  puts "skew: $line"
}
foreach scene $scenes {
  set core [mean_arrival $crossing ck_core $scene]
  set axi [mean_arrival $aclk_pins aclk $scene]
  set line [format "%s aclk_mean_ps %.1f crossing_ck_core_mean_ps %.1f offset_ps %.1f" $scene $axi $core [expr {$axi - $core}]]
  puts $summary $line
  puts "skew: $line"
  if {$scene eq $slow} {
    flow_check [expr {abs($axi - $core) <= $aclk_tolerance}] [format "aclk lies %.1f ps from its crossing registers at %s, within %d" [expr {$axi - $core}] $scene $aclk_tolerance]
  }
}
close $summary

flow_verdict
