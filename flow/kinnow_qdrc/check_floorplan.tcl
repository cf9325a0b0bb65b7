# kinnow_qdrc floorplan check

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
source flow/kinnow_qdrc/settings.tcl
read_lef $partition_lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The specification's targets
# The locked limits name the top routing and supply layers.
set max_channel 12.0
set reserve_share [expr {1.0 / 3}]
set min_phy_strip 4.0
set max_chain 600
set limits [read [open signoff/kinnow_qdrc.limits.toml]]
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "check: pass: $message"
  } else {
    puts "check: FAIL: $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Hold the settings to the targets
check [expr {$channel_width <= $max_channel}] "the channels are planned at $channel_width um, at most $max_channel"
check [expr {3 * $reserve_tracks >= $reserve_pitch_tracks}] \
  "$reserve_tracks of every $reserve_pitch_tracks $reserve_layer tracks are reserved"
check [expr {$scan_max_length <= $max_chain}] "the chain limit is $scan_max_length, at most $max_chain"
check [expr {$route_max_layer eq $top_layer}] "signals route up to $route_max_layer, the target $top_layer"
check [expr {$supply_max_layer eq $top_supply_layer && $grid_pin_layer eq $top_supply_layer}] \
  "the grid and its pins end on $grid_pin_layer, the target $top_supply_layer"

# Find the macros
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_channel(\d+)$} $name -> channel]} {
    dict set partitions $channel $inst
  } elseif {[regexp {g_client\\?\[(\d+)\\?\]\.u_client_port\.u_(staging|reorder)\.} $name -> client role]} {
    dict set srams $client $role $inst
  } else {
    check 0 "macro $name has a planned place"
  }
}
set channels [dict size $partitions]
check [expr {$channels == 8}] "8 partitions are placed ($channels)"
check [expr {[dict size $srams] == 2 * $channels}] "every client has its SRAMs ([dict size $srams] clients)"

# Die
# The die is the outline frozen with the RTL, about 3:1, and its area lies
# within the specification's goal.
set ratio [expr {double([$die dx]) / [$die dy]}]
check [expr {$ratio >= 2.5 && $ratio <= 3.5}] [format "the die is about 3:1 (%.3f x %.3f um, %.2f:1)" [um [$die dx]] [um [$die dy]] $ratio]
lassign $frozen_die frozen_width frozen_height
check [expr {abs([um [$die dx]] - $frozen_width) < 1e-3 && abs([um [$die dy]] - $frozen_height) < 1e-3}] \
  [format "the die is the frozen outline %.3f x %.3f um" $frozen_width $frozen_height]
if {![regexp {figure\s*=\s*"die_area_um2"[^\n]*\nmin\s*=\s*([\d.]+)\s*\nmax\s*=\s*([\d.]+)} $limits -> area_min area_max]} {
  error "the limits give no goal on die_area_um2"
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
check [expr {$die_area >= $area_min && $die_area <= $area_max}] \
  [format "die area %.1f um2 lies within %.0f to %.0f um2" $die_area $area_min $area_max]

# Partition row
# The partitions stand in index order from west to east, R0, on one line above
# the PHY strip, with channels of at most 12 um between them.
set previous {}
set row_top 0
for {set channel 0} {$channel < $channels} {incr channel} {
  if {![dict exists $partitions $channel]} {
    check 0 "u_channel$channel is placed"
    continue
  }
  set inst [dict get $partitions $channel]
  set box [$inst getBBox]
  set row_top [expr {max($row_top, [$box yMax])}]
  check [expr {[$inst getOrient] eq "R0"}] "u_channel$channel is R0 ([$inst getOrient])"
  check [expr {[um [$box yMin]] >= $min_phy_strip && [um [$box yMin]] < $min_phy_strip + 1.0}] \
    [format "u_channel%d stands on the PHY strip at y %.3f um" $channel [um [$box yMin]]]
  if {$previous ne ""} {
    set channel_width [um [expr {[$box xMin] - [$previous xMax]}]]
    check [expr {$channel_width > 0 && $channel_width <= $max_channel && [$box yMin] == [$previous yMin]}] \
      [format "the channel west of u_channel%d is %.3f um wide, in line" $channel $channel_width]
  }
  set previous $box
}

# SRAM band
# Each client's staging SRAM is MY with its pins east and its reorder SRAM R0 with
# its pins west, so both face the port logic between them. Both stand in the
# client's half of its channel's slice, above the partitions.
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / max($count, 1) > $centre ? "east" : "west"}]
}

set pitch [expr {$channels > 1 ? [[[dict get $partitions 1] getBBox] xMin] - [[[dict get $partitions 0] getBBox] xMin] : 0}]
set band_bottom {}
dict for {client roles} $srams {
  set partition_box [[dict get $partitions [expr {$client / 2}]] getBBox]
  set gap [expr {$pitch - [$partition_box getDX]}]
  set half_start [expr {[$partition_box xMin] - $gap / 2.0 + ($client % 2) * $pitch / 2.0}]
  set half_end [expr {$half_start + $pitch / 2.0}]
  foreach {role orient side} {staging MY east reorder R0 west} {
    if {![dict exists $roles $role]} {
      check 0 "client $client has a $role SRAM"
      continue
    }
    set inst [dict get $roles $role]
    set box [$inst getBBox]
    lappend band_bottom [$box yMin]
    check [expr {[$inst getOrient] eq $orient && [pin_side $inst] eq $side}] \
      "client $client's $role SRAM is $orient with its pins $side ([$inst getOrient], [pin_side $inst])"
    check [expr {[$box xMin] >= $half_start && [$box xMax] <= $half_end && [$box yMin] > $row_top}] \
      "client $client's $role SRAM stands in its half slice"
  }
  if {[dict exists $roles staging] && [dict exists $roles reorder]} {
    check [expr {[[[dict get $roles staging] getBBox] xMax] < [[[dict get $roles reorder] getBBox] xMin]}] \
      "client $client's staging SRAM stands west of its reorder SRAM"
  }
}
check [expr {[llength [lsort -unique $band_bottom]] == 1}] "the SRAMs stand in one band"

# Reserved M7 tracks
# Every stripe runs the die's full height, the stripes cover at least a third of
# the tracks, spread so that no run of free tracks is longer than twice a stripe,
# and no supply strap of the block lies on them.
set layer [$tech findLayer $reserve_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set half_wire [expr {[$layer getWidth] / 2}]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserve_layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]
set covered 0
set run 0
set longest_run 0
set widest 0
set stripe_tracks 0
foreach x $tracks {
  set blocked 0
  foreach stripe $stripes {
    if {$x - $half_wire >= [lindex $stripe 0] && $x + $half_wire <= [lindex $stripe 1]} {
      set blocked 1
      break
    }
  }
  if {$blocked} {
    incr covered
    incr stripe_tracks
    set widest [expr {max($widest, $stripe_tracks)}]
    set run 0
  } else {
    set stripe_tracks 0
    incr run
    set longest_run [expr {max($longest_run, $run)}]
  }
}
set share [expr {double($covered) / max([llength $tracks], 1)}]
check [expr {$share >= $reserve_share - 1e-9}] \
  [format "%d of %d %s tracks (%.2f%%) are left to the chip" $covered [llength $tracks] $reserve_layer [expr {100 * $share}]]
check [expr {[llength $stripes] > 1 && $longest_run <= 2 * $widest}] \
  "the reserved stripes are spread over the whole width (free runs of up to $longest_run tracks)"
set overlaps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $reserve_layer} {
        continue
      }
      foreach stripe $stripes {
        if {[$wire xMax] > [lindex $stripe 0] && [$wire xMin] < [lindex $stripe 1]} {
          incr overlaps
        }
      }
    }
  }
}
check [expr {$overlaps == 0}] "no supply strap lies on a reserved stripe ($overlaps do)"

# Layers
# No supply wire of the block lies above its top layer, and its supply pins are
# straps on the top supply layer.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
check [expr {$high == 0}] "no supply wire lies above $top_layer ($high do)"
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check [expr {$layers eq $top_supply_layer}] "the $name pins are $top_supply_layer straps ($layers)"
}

# Pins
# Clients leave north over their half of their channel's slice, AXI4-Lite and
# aclk east, scan west, and each PHY pin stands straight under its partition's
# pin. ck_core and core_rst_n enter south in the middle channel.
proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] <= [$die yMin]} {
    return [list south $x]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list north $x]
  } elseif {[$box xMin] <= [$die xMin]} {
    return [list west $x]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east $x]
  }
  return [list inside $x]
}

set misplaced {}
set middle_west [[[dict get $partitions [expr {$channels / 2 - 1}]] getBBox] xMax]
set middle_east [[[dict get $partitions [expr {$channels / 2}]] getBBox] xMin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name (not placed)"
    continue
  }
  lassign [pin_place $bterm] edge x
  set ok 0
  if {[regexp {^cl(\d+)_} $name -> client]} {
    set partition_box [[dict get $partitions [expr {$client / 2}]] getBBox]
    set half_start [expr {[$partition_box xMin] - ($pitch - [$partition_box getDX]) / 2.0 + ($client % 2) * $pitch / 2.0}]
    set ok [expr {$edge eq "north" && $x >= $half_start && $x <= $half_start + $pitch / 2.0}]
  } elseif {[regexp {^phy(\d+)_(.*)$} $name -> channel rest]} {
    set iterm [[dict get $partitions $channel] findITerm phy_$rest]
    if {$iterm ne "NULL"} {
      set pin [$iterm getBBox]
      set ok [expr {$edge eq "south" && abs($x - ([$pin xMin] + [$pin xMax]) / 2) <= 1}]
    }
  } elseif {$name in {ck_core core_rst_n}} {
    set ok [expr {$edge eq "south" && $x > $middle_west && $x < $middle_east}]
  } elseif {[string match s_axi_* $name] || $name in {aclk aresetn}} {
    set ok [expr {$edge eq "east"}]
  } elseif {[string match scan_* $name] || $name eq "test_mode"} {
    set ok [expr {$edge eq "west"}]
  }
  if {!$ok} {
    lappend misplaced "$name ($edge)"
  }
}
check [expr {![llength $misplaced]}] "every pin is on its planned edge ([llength $misplaced] are not: [lrange $misplaced 0 9])"

# Keep-outs
# Each channel between partitions lies under a soft placement blockage.
for {set channel 1} {$channel < $channels} {incr channel} {
  set west [[dict get $partitions [expr {$channel - 1}]] getBBox]
  set east [[dict get $partitions $channel] getBBox]
  set soft 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin] &&
        [$box yMin] <= [$east yMin] && [$box yMax] >= [$east yMax]} {
      set soft 1
    }
  }
  check $soft "the channel west of u_channel$channel is a soft placement blockage"
}

# Scan chains of the top's own flops
# They take the last scan ports. Each runs from its scan_in port to its scan_out
# port, holds at most 600 flops and shifts on one clock.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Collect the scan inputs and ports that a net reaches, through repair buffers
proc scan_loads {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend inputs $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $inputs $ports]
}

set end_chain 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr end_chain
  }
}
set first_chain $end_chain
foreach {clock count} $scan_chains {
  incr first_chain -$count
}
for {set chain $first_chain} {$chain < $end_chain} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set ends 0
  set forks 0
  while {$net ne "NULL" && $length <= 100000} {
    lassign [scan_loads $net] inputs ports
    if {[llength $inputs] > 1} {
      incr forks
    }
    if {![llength $inputs]} {
      set ends [expr {"scan_out\[$chain\]" in $ports}]
      break
    }
    set inst [lindex $inputs 0]
    incr length
    lappend clocks [clock_root [$inst findITerm CLK]]
    set net [[$inst findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  check [expr {$ends && !$forks && $length > 0 && $length <= $max_chain && [llength $clocks] == 1}] \
    "chain $chain holds $length flops on [join $clocks ,] and [expr {$ends ? "ends" : "does not end"}] at its scan_out"
}

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: every floorplan check passed"
