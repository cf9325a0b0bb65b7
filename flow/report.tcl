# Stage reports

# Print the worst setup and hold slack of every scene
proc report_scenes {label} {
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts [format "timing: %s: %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# List the cells that drive clock nets
proc clock_network_cells {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend names [[$iterm getInst] getName]
      }
    }
  }
  get_cells [lsort -unique $names]
}

# Write a stage's timing, area, hold buffer and threshold figures
# Hold buffers are the buffers and delay cells that hold repair named hold*.
# Cell area counts the logic cells alone, without taps and fill.
proc report_stage {stage} {
  global hold_buffer_limit slvt_limit
  set reports $::env(FLOW_BUILD)/reports
  file mkdir $reports
  set scenes [lmap scene [sta::scenes] { $scene name }]
  foreach scene $scenes {
    report_checks -scene $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup_$scene.txt
    report_checks -scene $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold_$scene.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt

  array set count {R 0 L 0 SL 0 other 0}
  set area 0.0
  set hold_count 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set area [expr {$area + $cell_area}]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      set vt other
    }
    incr count($vt)
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set cells [expr {$count(R) + $count(L) + $count(SL) + $count(other)}]
  set hold_share [expr {100.0 * $hold_area / $area}]
  set slvt_share [expr {100.0 * $count(SL) / $cells}]

  set summary [open $reports/${stage}_summary.txt w]
  foreach scene $scenes {
    puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  puts $summary [format "cells %d\ncell_area_um2 %.1f\nrvt %d\nlvt %d\nslvt %d\nslvt_pct %.1f" \
    $cells $area $count(R) $count(L) $count(SL) $slvt_share]
  puts $summary [format "hold_buffers %d\nhold_buffer_area_um2 %.1f\nhold_buffer_pct %.2f" $hold_count $hold_area $hold_share]
  close $summary
  puts [format "report: %s: %d cells, %.1f um2, SLVT %.1f%%, %d hold buffers (%.2f%% of cell area)" \
    $stage $cells $area $slvt_share $hold_count $hold_share]
  report_scenes $stage

  flow_check [expr {$hold_share < $hold_buffer_limit}] [format "hold buffers take %.2f%% of the cell area, under %.0f%%" $hold_share $hold_buffer_limit]
  flow_check [expr {$slvt_share <= $slvt_limit}] [format "SLVT cells are %.1f%%, at most %.0f%%" $slvt_share $slvt_limit]
}

# Check the routing afresh and count the violations
proc routing_violations {file} {
  drt::check_drc -output_file $file
  set report [open $file]
  set count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $count
}

# Relieve the inputs' hold before routing
# The placement's parasitics ask for more hold at some inputs than the routed
# design does, so their minimum delay is raised by the relief while the
# stages before routing repair, and the ECO pads what the routed wires need.
proc relieve_input_hold {} {
  if {![info exists ::repair_input_hold_relief]} {
    return
  }
  foreach {mode file} [list func $::sdc shift $::shift_sdc] {
    set_mode $mode
    dict for {clock patterns} $::repair_input_hold_ports {
      set ports [get_ports -filter "direction == input" $patterns]
      set_input_delay {*}[at_mean_arrival $clock] -min $::repair_input_hold_relief $ports
    }
  }
  set_mode func
  puts "flow: input hold relieved by $::repair_input_hold_relief ps"
}
