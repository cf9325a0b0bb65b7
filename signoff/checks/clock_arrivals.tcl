# Clock arrivals of a routed level

source flow/$::env(FLOW_LEVEL)/settings.tcl
set kit_corners $repair_corners
source flow/kit.tcl
source flow/clocks.tcl
set stage $::env(CHECK_STAGE)
load_stage $stage
set ::clock_tree_built 1
read_constraints $sdc
source $kit/setRC.tcl

# Read the extracted parasitics
# A stage before routing has none, and its wires are estimated from the placement.
if {[file exists [stage_file $stage spef]]} {
  read_spef [stage_file $stage spef]
} else {
  puts "arrivals: $stage has no parasitics, so its wires are estimated"
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
if {![info exists skew_groups]} {
  set skew_groups {}
}

# Write every clock pin's arrival at every corner
# A line holds the corner, the clock, the sink's kind, its skew group, the
# instance and the arrival in ps, midway between early and late. A line of the
# kind "plan" gives a group's planned offset in place of an arrival. The SRAMs'
# clock pins are not registers to the timer, so they are listed by name, and
# partitions by their clock pins, since their own registers lie inside them.
set out [open $::env(CHECK_ARRIVALS) w]
set partitions [expr {[info exists partition] ? [get_cells -quiet -filter "ref_name == $partition" *] : {}}]
foreach scene [scene_names] {
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set count 0
    foreach pin [clock_sinks $clock] {
      set inst [get_property $pin instance]
      if {$inst in $partitions} {
        continue
      }
      set kind [expr {[get_property $inst is_macro] ? "macro" : "register"}]
      set name [get_full_name $inst]
      puts $out [format "%s %s %s %s %s %.2f" $scene $clock $kind [skew_group $name $clock $skew_groups] $name \
        [clock_arrival $pin $clock $scene]]
      incr count
    }
    puts "arrivals: $scene $clock: $count register and macro clock pins"
  }
  if {[info exists sram]} {
    set count 0
    foreach inst [get_cells -quiet -filter "ref_name == $sram" *] {
      set name [get_full_name $inst]
      foreach pin $sram_clock_pins {
        puts $out [format "%s ck_core macro %s %s/%s %.2f" $scene [skew_group $name ck_core $skew_groups] $name $pin \
          [clock_arrival [get_pins $name/$pin] ck_core $scene]]
        incr count
      }
    }
    puts "arrivals: $scene: $count SRAM clock pins"
  }
  dict for {group spec} $skew_groups {
    if {[dict exists $spec plan $scene]} {
      puts $out [format "%s %s plan %s - %s" $scene [dict get $spec clock] $group [dict get $spec plan $scene]]
    }
  }
  foreach inst $partitions {
    set name [get_full_name $inst]
    regexp {(\d+)$} $name -> channel
    foreach {pin clock} [list ck_core ck_core phy_a_rclk phy${channel}_a_rclk phy_b_rclk phy${channel}_b_rclk] {
      puts $out [format "%s %s partition %s %s %.2f" $scene $clock $pin $name \
        [clock_arrival [get_pins $name/$pin] $clock $scene]]
    }
  }
  puts "arrivals: $scene: [llength $partitions] partitions"
}
close $out
puts "arrivals: wrote $::env(CHECK_ARRIVALS)"
