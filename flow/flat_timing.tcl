# Flat timing across the hierarchy

# Read both levels at SS and FF
# Every copy of the partition is linked from its routed netlist, so the paths
# between the levels are timed with both clock trees.
set kit_corners {ss ff}
source flow/kit.tcl
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier kinnow_qdrc
set channels {}
foreach cell [get_cells u_channel*] {
  if {[regexp {^u_channel\d+$} [get_full_name $cell]]} {
    lappend channels [get_full_name $cell]
  }
}
set channels [lsort -dictionary $channels]
puts "flat: [llength $channels] partition copies"

# Read the constraints of both modes
# The top's constraints come first. The partition's own exceptions bound its
# crossings between each read clock and ck_core, and are given here on the
# top's clock names.
set ::clock_tree_built 1
set mode_files [list func constraints/kinnow_qdrc_func.sdc shift constraints/kinnow_qdrc_shift.sdc]
foreach {mode file} $mode_files {
  set_mode $mode
  if {$mode ne "func"} {
    foreach corner $kit_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
  read_constraints $file $mode
  foreach channel $channels {
    regexp {(\d+)$} $channel -> number
    foreach port {a b} {
      set read_clock [get_clocks phy${number}_${port}_rclk]
      set_max_delay -ignore_clock_latency [expr {$mode eq "func" ? 1000 : 10000}] -from $read_clock -to [get_clocks ck_core]
      set_false_path -hold -from $read_clock -to [get_clocks ck_core]
      set_max_delay -ignore_clock_latency [expr {$mode eq "func" ? 1000 : 10000}] -from [get_clocks ck_core] -to $read_clock
      set_false_path -hold -from [get_clocks ck_core] -to $read_clock
    }
  }
}
set_mode func
set_propagated_clock [all_clocks]

# Read the parasitics
# The partition's file describes one copy and is read for each.
read_spef $::env(FLAT_TOP_SPEF)
foreach channel $channels {
  read_spef -path $channel $::env(FLAT_PARTITION_SPEF)
}

# Report every scene
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $reports/flat_summary.txt w]
set scenes [lmap scene [sta::scenes] { $scene name }]
foreach scene $scenes {
  set line [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  puts $summary $line
  puts "flat: $line"
  report_checks -scene $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/hold_$scene.txt
  report_checks -scene $scene -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/setup_misses_$scene.txt
  report_checks -scene $scene -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 1 > $reports/hold_misses_$scene.txt
}

# Report the paths between the levels
# These cross a partition's pins, where each level alone sees only a budget.
set boundary [get_pins -of_objects [get_cells $channels] -filter "direction != internal"]
foreach scene $scenes {
  foreach {side name} {max setup min hold} {
    with_output_to_variable text {
      report_checks -scene $scene -path_delay $side -through $boundary -format end -group_path_count 1 -digits 1
    }
    set slacks [lmap {all slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] { set slack }]
    if {[llength $slacks]} {
      set worst [tcl::mathfunc::min {*}$slacks]
      puts $summary [format "%s boundary_%s_ps %.1f" $scene $name $worst]
      puts [format "flat: %s worst %s across a partition edge %.1f ps" $scene $name $worst]
    }
    report_checks -scene $scene -path_delay $side -through $boundary -group_path_count 3 \
      -format full_clock_expanded -digits 1 > $reports/boundary_${name}_$scene.txt
  }
}
close $summary
