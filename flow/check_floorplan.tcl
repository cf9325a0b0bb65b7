# Floorplan and scan check

# Read the placed design
set level $::env(CHECK_LEVEL)
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_64x64.lef
read_def $::env(CHECK_DEF)
source flow/$level/settings.tcl
source flow/scan_trace.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "check: pass: $message"
  } else {
    puts "check: FAIL: $message"
    incr ::failures
  }
}

# Targets
# The specification's: partitions at 58% on M1 to M6 (the locked limits name the
# top layers), chains of at most 600 flops inside one clock. The placed design
# must lie within 2 points of it.
set target_utilization 58
set utilization_band {-2 2}
set target_chain_length 600
set limits [read [open signoff/$level.limits.toml]]
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> target_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> target_supply_layer

# Hold the outline
# The die is the outline frozen with the RTL, which the plan gives and the
# settings hold, and its area lies within the specification's goal.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]
lassign $frozen_die frozen_width frozen_height
check [expr {abs($die_width - $frozen_width) < 1e-3 && abs($die_height - $frozen_height) < 1e-3}] \
  [format "the die is %.3f x %.3f um, the frozen outline %.3f x %.3f um" $die_width $die_height $frozen_width $frozen_height]
if {![regexp {figure\s*=\s*"die_area_um2"[^\n]*\nmin\s*=\s*([\d.]+)\s*\nmax\s*=\s*([\d.]+)} $limits -> area_min area_max]} {
  error "the limits give no goal on die_area_um2"
}
set die_area [expr {$die_width * $die_height}]
check [expr {$die_area >= $area_min && $die_area <= $area_max}] \
  [format "die area %.1f um2 lies within %.0f to %.0f um2 (%.2f:1)" $die_area $area_min $area_max [expr {$die_height / $die_width}]]

# Hold the settings to the targets
check [expr {$scan_max_length <= $target_chain_length}] "the chain limit is $scan_max_length, the target $target_chain_length"
check [expr {$route_max_layer eq $target_layer}] "signals route up to $route_max_layer, the target $target_layer"
check [expr {$supply_max_layer eq $target_supply_layer && $grid_pin_layer eq $target_supply_layer}] \
  "the grid and its pins end on $grid_pin_layer, the target $target_supply_layer"

# Check the utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST BLOCK} || [$master isBlock]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set placed_utilization [expr {100.0 * $used / $core_area}]
lassign $utilization_band below above
check [expr {$placed_utilization >= $target_utilization + $below && $placed_utilization <= $target_utilization + $above}] \
  [format "utilization %.1f%% lies within %d to %d%%" $placed_utilization \
    [expr {$target_utilization + $below}] [expr {$target_utilization + $above}]]

# Check the keep-outs
# Cells stay inside the core, and out of every hard blockage and keep-out that the settings name.
set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "CORE" &&
      ([$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax])} {
    incr outside
  }
}
check [expr {$outside == 0}] "every cell lies inside the core ($outside outside)"
if {![info exists keepouts]} {
  set keepouts {}
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft]} {
    lappend keepouts [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
      [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
  }
}
foreach keepout $keepouts {
  lassign [lmap value $keepout { expr {round($value * $micron)}}] x0 y0 x1 y1
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE" && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr inside
    }
  }
  check [expr {$inside == 0}] "keep-out {$keepout} holds no cell ($inside inside)"
}

# Check the pin sides
# Each port lies on the edge and in the span of the first settings entry that
# matches it, on the pin layer of that edge.
set slack [expr {round(0.5 * $micron)}]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set place {}
  foreach {patterns where} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && ![llength $place]} {
        set place $where
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $place] || ![llength $pins]} {
    lappend misplaced "$name (no place)"
    continue
  }
  lassign $place edge from to
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    north { set on_edge [expr {[$box yMax] >= [$die yMax] - $slack}]; set along [expr {$x - [$die xMin]}]; set length [$die dx]; set wanted $pin_layer }
    south { set on_edge [expr {[$box yMin] <= [$die yMin] + $slack}]; set along [expr {$x - [$die xMin]}]; set length [$die dx]; set wanted $pin_layer }
    west  { set on_edge [expr {[$box xMin] <= [$die xMin] + $slack}]; set along [expr {$y - [$die yMin]}]; set length [$die dy]; set wanted $side_pin_layer }
    east  { set on_edge [expr {[$box xMax] >= [$die xMax] - $slack}]; set along [expr {$y - [$die yMin]}]; set length [$die dy]; set wanted $side_pin_layer }
  }
  set low [expr {$from * $length - ($from == $to ? $micron : $slack)}]
  set high [expr {$to * $length + ($from == $to ? $micron : $slack)}]
  if {!$on_edge || $along < $low || $along > $high || $layer ne $wanted} {
    lappend misplaced "$name ($layer at [expr {$x / double($micron)}], [expr {$y / double($micron)}])"
  }
}
check [expr {![llength $misplaced]}] "every pin is on its edge, in its span and on its layer ([llength $misplaced] not: [lrange $misplaced 0 4])"

# Check the macros
# Each macro matches an entry of the settings and has one of its orientations.
if {![info exists macro_orientations]} {
  set macro_orientations {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set allowed {}
  foreach {pattern orientations} $macro_orientations {
    if {[string match $pattern [$inst getName]]} {
      set allowed $orientations
      break
    }
  }
  check [expr {[$inst getOrient] in $allowed}] "macro [$inst getName] stands [$inst getOrient], allowed: $allowed"
}

# Check the chains
# Each chain runs from scan_in to the scan_out of the same index through SI and
# QN, holds at most the target's flops, all on one clock (the settings' clock for
# that index), and ends on no synchronizer's first stage.
set domains [scan_domains $block]
set starts [first_stages $block $domains $scan_async_inputs]
set counts [chain_counts $block $scan_chains]
set expected {}
dict for {clock count} $counts {
  lappend expected {*}[lrepeat $count $clock]
}
set visited 0
for {set index 0} {$index < [llength $expected]} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set end ""
  while {$net ne "NULL" && [llength $flops] <= [dict size $domains]} {
    lassign [next_in_chain $net] kind next
    if {$kind ne "inst"} {
      set end $next
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  set ends_at_port [expr {$end eq "scan_out\[$index\]"}]
  set clocks [lsort -unique [lmap inst $flops { dict get $domains [$inst getName] }]]
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
  incr visited [llength $flops]
  check [expr {$ends_at_port && [llength $flops] > 0 && [llength $flops] <= $target_chain_length &&
               $clocks eq [list [lindex $expected $index]] && $last ni $starts}] \
    "chain $index: [llength $flops] flops on $clocks, to scan_out\[$index\]: [expr {$ends_at_port ? "yes" : "no"}]"
}
check [expr {$visited == [dict size $domains]}] "the chains hold all [dict size $domains] scan flops ($visited)"

# Check the layers
# No pin and no supply wire lies above the targets.
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top [expr {[$bterm getSigType] in {POWER GROUND} ? $target_supply_layer : $target_layer}]
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top] getRoutingLevel]} {
        incr high_pins
      }
    }
  }
}
check [expr {$high_pins == 0}] "no pin lies above its top layer ($high_pins do)"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [$wire getTechLayer]
      } elseif {[$wire getTechVia] ne "NULL"} {
        set layer [[$wire getTechVia] getTopLayer]
      } else {
        set layer [[$wire getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > [[$tech findLayer $target_supply_layer] getRoutingLevel]} {
        incr high_wires
      }
    }
  }
}
check [expr {$high_wires == 0}] "no supply wire lies above $target_supply_layer ($high_wires do)"

# Verdict
if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all passed"
