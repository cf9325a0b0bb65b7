# Slack at the partition pins, timed by view or flat

# Read one corner in one mode
# VIEW_TIMING is view for the top with the partition's Liberty and abstract,
# or flat for both routed netlists, as flat timing reads them. VIEW_MODE is
# func or shift.
set corner $::env(VIEW_CORNER)
set timing $::env(VIEW_TIMING)
set mode $::env(VIEW_MODE)
set folder $::env(HANDOFF_FOLDER)
set top kinnow_qdrc
set partition qdrc_channel
set kit_corners [list $corner]
if {$timing eq "view"} {
  set block_lefs [list $folder/$partition.lef]
  set block_libraries [dict create $corner $folder/${partition}_$corner.lib]
}
source flow/kit.tcl
source flow/report.tcl

# Link the top
if {$timing eq "view"} {
  read_verilog $folder/$top.v
  link_design $top
} else {
  read_verilog $folder/$partition.v
  read_verilog $folder/$top.v
  link_design -hier $top
}
set channels {}
foreach cell [get_cells u_channel*] {
  if {[regexp {^u_channel\d+$} [get_full_name $cell]]} {
    lappend channels [get_full_name $cell]
  }
}
set channels [lsort -dictionary $channels]
puts "views: $timing at $corner in $mode, [llength $channels] partition copies"

# Read the hand-off constraints of the top
# Both sessions take the same port budgets, against the reference registers
# that the hand-off file names. The committed file takes its references from
# the registers that each session sees, and in flat timing the read clocks
# reach registers in the partitions alone, so the PHY port paths moved by up
# to 111 ps (setup at SS) and 55 ps (hold at FF) and were counted against
# the view.
set ::clock_tree_built 1
read_constraints $folder/${top}_$mode.sdc

# Bound the partition's own crossings in flat timing
# The partition's constraints bound the crossings between each read clock
# and ck_core inside it, which its view took in when it was written. The flat
# session gives them on the top's clock names, as flat timing does: 1,000 ps
# in func and 10,000 ps in shift.
set bound [expr {$mode eq "func" ? 1000 : 10000}]
if {$timing eq "flat"} {
  foreach channel $channels {
    regexp {(\d+)$} $channel -> number
    foreach port {a b} {
      set read_clock [get_clocks phy${number}_${port}_rclk]
      set_max_delay -ignore_clock_latency $bound -from $read_clock -to [get_clocks ck_core]
      set_false_path -hold -from $read_clock -to [get_clocks ck_core]
      set_max_delay -ignore_clock_latency $bound -from [get_clocks ck_core] -to $read_clock
      set_false_path -hold -from [get_clocks ck_core] -to $read_clock
    }
  }
}
set_propagated_clock [all_clocks]

# Read the parasitics
# The partition's file describes one copy and is read for each.
read_spef $folder/$top.spef
if {$timing eq "flat"} {
  foreach channel $channels {
    read_spef -path $channel $folder/$partition.spef
  }
}

# Write the worst setup and hold slack through every partition pin
# A view pin is a pin of the Liberty cell, a flat one a pin of the module,
# and each gives the worst path that passes it. A pin that no path passes
# has an infinite slack, or an empty one where it is tied off. Clock pins are
# marked, because their slack is that of every path in the partition, and
# only the view's pins tell it.
set table [open $::env(VIEW_TABLE).part w]
set count 0
foreach pin [get_pins -of_objects [get_cells $channels] -filter "direction != internal"] {
  set slacks {}
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    lappend slacks [expr {$slack eq "" ? "INF" : $slack}]
  }
  set kind [expr {[get_property $pin is_clock] ? "clock" : "data"}]
  puts $table "[get_full_name $pin] [get_property $pin direction] $kind [join $slacks]"
  incr count
}
close $table
file rename -force $::env(VIEW_TABLE).part $::env(VIEW_TABLE)
report_scenes "$timing $corner $mode"
puts "views: wrote the slack of $count pins to $::env(VIEW_TABLE)"
