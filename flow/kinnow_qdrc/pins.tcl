# kinnow_qdrc pins

source flow/kit.tcl
source flow/kinnow_qdrc/settings.tcl
load_stage 2_scan_swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition && [regexp {^u_channel(\d+)$} [$inst getName] -> channel]} {
    dict set partitions $channel $inst
  }
}
set channels [dict size $partitions]

# Place the PHY pins
# Each stands on the south edge straight under the partition pin that it feeds,
# on the same layer, so that its wire crosses the strip on one track.
set placed {}
dict for {channel inst} $partitions {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match phy_* $name]} {
      continue
    }
    set port "phy${channel}_[string range $name 4 end]"
    if {[$block findBTerm $port] eq "NULL"} {
      error "pins: $port is missing for [$inst getName]/$name"
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
    dict set placed $port 1
  }
}
puts "pins: [dict size $placed] PHY pins under their partitions"

# Place the clock and reset pins
# ck_core and core_rst_n enter at the middle of the south edge, in the channel
# between the two middle partitions, where the clock trunk rises to the gap.
set west [dict get $partitions [expr {$channels / 2 - 1}]]
set east [dict get $partitions [expr {$channels / 2}]]
set channel_left [expr {[[$west getBBox] xMax] / double($dbu)}]
set channel_right [expr {[[$east getBBox] xMin] / double($dbu)}]
set step [expr {($channel_right - $channel_left) / ([llength $clock_pins] + 1)}]
set x [expr {$channel_left + $step}]
foreach name $clock_pins {
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
  dict set placed $name 1
  set x [expr {$x + $step}]
}

# Sort the other ports by edge
set north {}
set east_names {}
set west_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [dict exists $placed $name]} {
    continue
  }
  if {[regexp {^cl(\d+)_} $name -> client]} {
    dict lappend north $client $name
  } elseif {[matches $east_pins $name]} {
    lappend east_names $name
  } elseif {[matches $west_pins $name]} {
    lappend west_names $name
  } else {
    error "pins: no edge is planned for $name"
  }
}

# Hold each client's pins above its half of its channel's slice
# Client 2c is served by port a in the west half, client 2c+1 by port b.
set pitch [expr {([[$east getBBox] xMin] - [[$west getBBox] xMin]) / double($dbu)}]
dict for {client names} $north {
  set inst [dict get $partitions [expr {$client / 2}]]
  set slice_start [expr {[[$inst getBBox] xMin] / double($dbu) - ($channel_right - $channel_left) / 2}]
  set begin [expr {max($slice_start + ($client % 2) * $pitch / 2, $pin_corner_space)}]
  set end [expr {min($begin + $pitch / 2, $width - $pin_corner_space)}]
  set_io_pin_constraint -pin_names $names -region top:$begin-$end
}

# Hold AXI4-Lite and its clock east, and the scan pins west
# The scan pins stand above the row of partitions, so that the wires to the
# partitions' own scan pins run in the gap and down the channels. Along the
# whole edge, those of the western partitions crowded the PHY strip.
set row_top [tcl::mathfunc::max {*}[lmap inst [dict values $partitions] { expr {[[$inst getBBox] yMax] / double($dbu)} }]]
set height [expr {[$die dy] / double($dbu)}]
set_io_pin_constraint -pin_names $east_names -region right:*
set_io_pin_constraint -pin_names $west_names -region left:[expr {$row_top + $pin_corner_space}]-[expr {$height - $pin_corner_space}]

# Place the other pins
place_pins -hor_layers $side_pin_layer -ver_layers $pin_layer -corner_avoidance $pin_corner_space \
  -min_distance 2 -min_distance_in_tracks

save_stage 3_pins
