# Top synthesis with gatesyn

# Read the words: -top -netlist -stages -reports -sdc -partition -partition_lib -threads, then the sources
array set option {-threads 8}
set sources {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  if {[string match -* $word]} {
    set argv [lassign $argv option($word)]
  } else {
    lappend sources $word
  }
}
foreach name {-top -netlist -stages -reports -sdc -partition -partition_lib} {
  if {![info exists option($name)]} {
    error "synth_top.tcl: $name is missing"
  }
}
set top $option(-top)
set partition $option(-partition)
set reports $option(-reports)
file mkdir $reports
set_thread_count $option(-threads)

# Read the slow corner, RVT first
# The first library sets the units (ps, fF). The SRAM's view is in ns, and the
# partition's timing view, written at the slow corner alone, comes last.
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_liberty $option(-partition_lib)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar cells
# Every flop must have a scan twin, as in the partition's synthesis.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7_* *xp*_ASAP7_*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
# The partition stays an instance of its timing view; its RTL is not built here.
read_rtl -top $top -blackbox $partition {*}$sources
link_design
read_sdc -read_dir /opt/signoff $option(-sdc)

# Keep the clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build
synthesize -stages $option(-stages)
write_netlist $option(-netlist)

# Report
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt

# Count the top's own cells by threshold
# Macros are counted apart. The specification allows at most 28% SLVT cells.
array set count {R 0 L 0 SL 0 other 0}
set area 0.0
set flops 0
set macros {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master eq $partition || $master eq "fakeregfile_64x64"} {
    dict incr macros $master
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    incr count($vt)
  } else {
    incr count(other)
  }
  if {[string match DFF* $master]} {
    incr flops
  }
}
set total [expr {$count(R) + $count(L) + $count(SL) + $count(other)}]
set slvt [expr {100.0 * $count(SL) / max($total, 1)}]
set summary [open $reports/summary.txt w]
puts $summary [format "cells %d\narea_um2 %.1f\nflops %d\nrvt %d\nlvt %d\nslvt %d\nother %d\nslvt_pct %.1f" \
  $total $area $flops $count(R) $count(L) $count(SL) $count(other) $slvt]
dict for {master number} $macros {
  puts $summary "macro $master $number"
}
close $summary
puts [format "synthesis: %d cells, %.1f um2, %d flops, SLVT %.1f%%, macros %s" $total $area $flops $slvt $macros]
if {$slvt > 28.0} {
  puts "synthesis: SLVT share over the specification's 28%"
  exit 1
}
