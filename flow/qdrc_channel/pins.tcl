# qdrc_channel pins

source flow/kit.tcl
source flow/qdrc_channel/settings.tcl
source flow/scan_trace.tcl
load_stage 2_scan_swap
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($micron)}]
set height [expr {[$die dy] / double($micron)}]

# Sort the ports by the first entry that matches
set placed {}
set regions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set found 0
  foreach {patterns place} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend regions $place $name
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    error "pins: no place is set for $name"
  }
}

# Place the clock pin
# ck_core enters at the middle of the north edge, under the top's clock tap.
foreach {place names} $regions {
  lassign $place edge from to
  if {$from == $to} {
    foreach name $names {
      place_pin -pin_name $name -layer $pin_layer -location [list [expr {$from * $width}] $height] -force_to_die_boundary
      lappend placed $name
    }
  }
}

# Place the scan pins
# They stand in chain order up the west edge, each chain's input beside its
# output, with the read clocks' chains at the south end near their flops and
# the enables in the middle.
set read_chains {}
set core_chains {}
set chain 0
foreach {clock count} [chain_counts $block $scan_chains] {
  for {set i 0} {$i < $count} {incr i} {
    if {$clock eq "ck_core"} {
      lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
      lappend read_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    incr chain
  }
}
set west [concat $read_chains $core_chains]
set middle [expr {[llength $west] / 2}]
set west [linsert $west $middle $scan_enable test_mode]
set step [expr {($height - 2 * $pin_corner_space) / ([llength $west] - 1)}]
set y $pin_corner_space
foreach name $west {
  place_pin -pin_name $name -layer $side_pin_layer -location [list 0 $y] -force_to_die_boundary
  lappend placed $name
  set y [expr {$y + $step}]
}

# Place the rest by region
set edges {north top south bottom west left east right}
foreach {place names} $regions {
  lassign $place edge from to
  set names [lmap name $names { if {$name in $placed} continue; set name }]
  if {![llength $names]} {
    continue
  }
  set length [expr {$edge in {north south} ? $width : $height}]
  set begin [expr {max($from * $length, $pin_corner_space)}]
  set end [expr {min($to * $length, $length - $pin_corner_space)}]
  set_io_pin_constraint -pin_names $names -region [dict get $edges $edge]:$begin-$end
}
place_pins -hor_layers $side_pin_layer -ver_layers $pin_layer -corner_avoidance $pin_corner_space -min_distance 2 -min_distance_in_tracks

save_stage 3_pins
