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

  # Open the chip's reserved tracks
  # The top keeps stripes of M7 free for the chip, so its M7 blockage
  # covers only the lanes between them.
  set block [ord::get_db_block]
  set stripes {}
  if {[info exists reserve_layer]} {
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $reserve_layer} {
        lappend stripes [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {[llength $stripes]} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set lanes {}
    set x [$die xMin]
    foreach stripe [lsort -integer -index 0 $stripes] {
      lassign $stripe start end
      if {$start > $x} {
        lappend lanes [format "     RECT  %.4f %.4f %.4f %.4f ;" [expr {$x / double($dbu)}] \
          [expr {[$die yMin] / double($dbu)}] [expr {$start / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
      }
      set x [expr {max($x, $end)}]
    }
    if {$x < [$die xMax]} {
      lappend lanes [format "     RECT  %.4f %.4f %.4f %.4f ;" [expr {$x / double($dbu)}] \
        [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    }
    set stream [open $views/$design.lef]
    set text [read $stream]
    close $stream
    set pattern "(\n    LAYER $reserve_layer ;\n)"
    append pattern {[ ]+RECT[^;\n]*;}
    if {[regsub $pattern $text "\\1[join $lanes \n]" text] != 1} {
      error "views: no single $reserve_layer blockage to open in $views/$design.lef"
    }
    set stream [open $views/$design.lef w]
    puts -nonewline $stream $text
    close $stream
    puts "views: $reserve_layer blocked in [llength $lanes] lanes, [llength $stripes] stripes left open"
  }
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
