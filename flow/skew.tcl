# Skew schedule

source flow/$::env(FLOW_LEVEL)/settings.tcl
set kit_corners $repair_corners
source flow/kit.tcl
source flow/clocks.tcl
load_stage 8_cts
set ::clock_tree_built 1
read_constraints $sdc
source $kit/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_route_layers
set_wire_rc -clock -layer $cts_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the paths that each group ends and starts
# The worst setup path into the group and out of it justify its offset.
proc report_group_paths {groups file} {
  set report [open $file w]
  dict for {group spec} $groups {
    set clock [dict get $spec clock]
    set cells [lmap pin [clock_sinks $clock] {
      set cell [get_property $pin instance]
      if {[skew_group [get_full_name $cell] $clock $groups] ne $group} continue
      set cell
    }]
    set into [worst_slack_to [get_pins -of_objects $cells -filter "direction == input"]]
    set out [worst_slack_from $cells]
    puts $report [format "%s into_ps %.1f out_of_ps %.1f" $group $into $out]
    puts "skew: $group: worst setup slack [format %.1f $into] ps into the group, [format %.1f $out] ps out of it"
  }
  close $report
}

proc worst_slack_to {pins} {
  with_output_to_variable text { report_checks -path_delay max -to $pins -format end -digits 1 }
  worst_in_report $text
}

proc worst_slack_from {cells} {
  with_output_to_variable text { report_checks -path_delay max -from $cells -format end -digits 1 }
  worst_in_report $text
}

proc worst_in_report {text} {
  set slacks [lmap {all slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set slack }]
  tcl::mathfunc::min {*}$slacks
}

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
report_group_paths $skew_groups $reports/skew_paths_before.txt

# Delay each group behind buffers on its leaf nets
# The tree builder ignores latencies set on pins, so each leaf net that reaches
# a group gets its own buffer in front of the group's clock pins, and a chain
# grows one stage at a time in front of the same pins.
set delay_cells {}
dict for {group spec} $skew_groups {
  set clock [dict get $spec clock]
  set leaves {}
  foreach pin [clock_sinks $clock] {
    if {[skew_group [get_full_name [get_property $pin instance]] $clock $skew_groups] eq $group} {
      dict lappend leaves [get_full_name [get_property $pin net]] $pin
    }
  }
  set count [tcl::mathop::+ {*}[lmap pins [dict values $leaves] { llength $pins }]]
  for {set stage 0} {$stage < [dict get $spec stages]} {incr stage} {
    foreach pins [dict values $leaves] {
      lappend delay_cells [insert_buffer -buffer_cell [dict get $spec cell] -load_pins $pins \
        -buffer_name skew_$group -net_name skew_$group]
    }
  }
  puts "skew: $group: $count registers on [dict size $leaves] leaf nets, [dict get $spec stages] [dict get $spec cell] in front of each"
}

# Keep the delay cells
# Repair would otherwise size or remove them as ordinary buffers.
set_dont_touch $delay_cells
global_connect

# Legalize
detailed_placement
flow_check [expr {![catch {check_placement -verbose} message]}] "the placement is legal"
flow_check [expr {[open_supply_pins] == 0}] "every supply pin is connected"

save_stage 9_skew

# Report the offsets against the plan
estimate_parasitics -placement
report_group_paths $skew_groups $reports/skew_paths_after.txt
set summary [open $reports/skew_summary.txt w]
foreach scene [scene_names] {
  set found [group_arrivals ck_core $scene $skew_groups]
  dict for {group figures} $found {
    set line [format "%s %s count %d mean_ps %.1f earliest_ps %.1f latest_ps %.1f offset_ps %.1f" $scene $group \
      [dict get $figures count] [dict get $figures mean] [dict get $figures earliest] [dict get $figures latest] [dict get $figures offset]]
    puts $summary $line
    puts "skew: $line"
    if {$group ne "base"} {
      set plan [dict get $skew_groups $group plan $scene]
      flow_check [expr {abs([dict get $figures offset] - $plan) <= $skew_tolerance}] \
        "$group offset at $scene [format %.1f [dict get $figures offset]] ps, planned $plan"
    }
  }
}
close $summary

flow_verdict
