# Hand-off views of a routed partition

# Read one corner alone
# With several corners in one session the fast model would take the slow
# clock-to-output, which hides hold at the top. FLOW_VIEW names the corner, or
# lef for the abstract.
set view $::env(FLOW_VIEW)
set kit_corners [expr {$view eq "lef" ? "ss" : $view}]
source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
load_stage final
set views $::env(FLOW_BUILD)/views
file mkdir $views

# Write the abstract
# Every layer that the partition uses is blocked over its whole outline, so
# the top crosses it only above M6.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
  exit
}

# Take the functional constraints without drivers and case analysis
# The model would count the slow library's input driver into every arc. The
# scan pins stay free, so that the model keeps the arcs that the top's shift
# mode times.
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set model_sdc $views/${design}_model_$view.sdc
set target [open $model_sdc w]
foreach line $lines {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
    puts $target $line
  }
}
close $target

# Time the routed partition
read_spef [stage_file final spef]
set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]
report_clock_latency -digits 1

# Write the timing model
write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
puts "views: wrote $views/${design}_$view.lib"
