# kinnow_qdrc clock tree

source flow/kinnow_qdrc/settings.tcl
source flow/kit.tcl
source flow/clocks.tcl
source flow/kinnow_qdrc/clocks.tcl
load_stage 7_place_detail
read_constraints $sdc
source $kit/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_route_layers
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off their net
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "ck_core"} {
      error "cts: [$inst getName]/$name is not on ck_core"
    }
    $iterm disconnect
  }
  lappend srams $inst
}
puts "cts: [llength $srams] SRAMs taken off ck_core"

# Build the trees
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_buffer -apply_ndr $cts_spacing_rule \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]

# Take the buffers off the read clocks
# Each read clock runs straight from its pin to the partition's pin above it,
# so that the read data and its clock reach the partition together.
set removed 0
foreach port [$block getBTerms] {
  if {![string match $read_clock_ports [$port getName]]} {
    continue
  }
  set source [$port getNet]
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set net [$output getNet]
        foreach load [$net getITerms] {
          if {$load ne $output} {
            $load disconnect
            $load connect $source
          }
        }
        $output disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "cts: $removed buffers taken off the read clocks"

# Find the nets of the register tree
# Returns each level's nets, from the root down, that reach register clock
# pins through buffers alone. Nets behind clock gates are left out, so an SRAM
# is never gated.
proc tree_levels {root} {
  set levels {}
  set nets [list [[ord::get_db_block] findNet $root]]
  while {[llength $nets]} {
    lappend levels $nets
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isOutputSignal] && [$master getType] eq "CORE" && [string match BUF* [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $levels
}

proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master getType] eq "CORE" &&
        ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Hang each SRAM above the leaves
# Each SRAM gets a buffer of its own beside its clock pins, whose two pins load
# it with 50 fF. The buffer is fed from the net that lies the given number of
# levels above the leaf buffer nearest to the SRAM, so that the SRAM is clocked
# ahead of the registers that write it, whose paths into it need 50 ps of hold.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set leaf_buffers {}
foreach level [tree_levels ck_core] {
  foreach net $level {
    if {![is_leaf $net]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set box [[$driver getInst] getBBox]
      lappend leaf_buffers [list [$driver getInst] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
puts "cts: [llength $leaf_buffers] leaf buffers in the ck_core register tree"
foreach inst $srams {
  set box [[$inst findITerm [lindex $sram_clock_pins 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf ""
  set nearest 0
  foreach candidate $leaf_buffers {
    lassign $candidate buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "" || $distance < $nearest} {
      set leaf $buffer
      set nearest $distance
    }
  }
  set best [input_net $leaf]
  for {set level 1} {$level < $sram_clock_levels} {incr level} {
    set driver [net_driver $best]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set best [input_net [$driver getInst]]
  }
  set pins {}
  foreach name $sram_clock_pins {
    [$inst findITerm $name] connect $best
    lappend pins [get_pins "[get_full_name [get_cells [$inst getName]]]/$name"]
  }
  set macro [$inst getBBox]
  set side [expr {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x ? -1 : 1}]
  set location [list [expr {$pin_x / double($dbu) + $side * $sram_clock_reach}] [expr {$pin_y / double($dbu)}]]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins -location $location \
    -buffer_name sram_clock -net_name sram_clock
  puts [format "cts: %s on %s, %.1f um from the leaf buffer %s" [$inst getName] [$best getName] [expr {$nearest / double($dbu)}] [$leaf getName]]
}
global_connect

# Legalize
detailed_placement
flow_check [expr {![catch {check_placement -verbose} message]}] "the placement is legal"
flow_check [expr {[open_supply_pins] == 0}] "every supply pin is connected"

save_stage 8_cts

# Check insertion and skew
# Arrivals are taken midway between early and late at the top's own register
# clock pins, at the partitions' clock pins and at the SRAMs' clock pins, with
# the wires estimated from the placement.
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
report_cts -out_file $reports/cts.txt
estimate_parasitics -placement
set scene [lindex [scene_names] 0]
set summary [open $reports/cts_summary.txt w]
foreach {clock limits} $clock_limits {
  set arrivals [lmap pin [register_sinks $clock] { clock_arrival $pin $clock $scene }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
  set line [format "%s sinks %d mean_ps %.1f latest_ps %.1f skew_ps %.1f" \
    $clock [llength $arrivals] [mean $arrivals] $latest $skew]
  puts $summary $line
  puts "cts: $line"
  flow_check [expr {$latest <= [dict get $limits insertion]}] "$clock insertion [format %.1f $latest] ps, at most [dict get $limits insertion]"
  flow_check [expr {$skew <= [dict get $limits skew]}] "$clock skew [format %.1f $skew] ps, at most [dict get $limits skew]"
}
foreach {label pins} [list partitions [get_pins -of_objects [get_cells -filter "ref_name == $partition" *] -filter "name == ck_core"] \
    SRAMs [get_pins -of_objects [get_cells -filter "ref_name == $sram" *] -filter "name == [lindex $sram_clock_pins 0]"]] {
  set arrivals [lmap pin $pins { clock_arrival $pin ck_core $scene }]
  set line [format "ck_core %s pins %d mean_ps %.1f earliest_ps %.1f latest_ps %.1f" $label [llength $arrivals] \
    [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  puts $summary $line
  puts "cts: $line"
}
close $summary

flow_verdict
