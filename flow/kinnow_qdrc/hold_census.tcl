# Hold cells of the routed top, counted by the ends that they pad

# Each hold cell (an instance that timing repair named hold*) lies on a chain
# of buffers. The chain is followed back to the cell or port that drives it and
# forward to the pins that it feeds, and the cell is counted in the group that
# those two ends give. Cell areas are summed with each group.
source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
load_stage final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A buffer passes the signal on: one input, one output, and a buffer or delay master
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|HB)} $master]
}

# The driver at the far end of a chain of buffers: an instance pin or a port
proc source_of {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list none deep]
}

# The pins and ports at the far ends of a chain of buffers
proc sinks_of {net {depth 0}} {
  set found {}
  if {$depth > 100} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[sinks_of [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found [list pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}

# The group of a chain, from the kind of its two ends
proc group_of {source sinks} {
  lassign $source kind name
  set from other
  if {$kind eq "port"} {
    switch -regexp -- $name {
      {^cl\d+_} { set from client_input }
      {^phy\d+_} { set from phy_input }
      {^(s_axi_|aresetn)} { set from axi_input }
      {^scan_in} { set from scan_input }
      default { set from other_input }
    }
  } elseif {$kind eq "pin"} {
    switch -regexp -- $name {
      {^u_channel\d+/} { set from partition }
      {\.u_macro/} { set from sram_read }
      {^u_axi_} { set from axi_register }
      default { set from top_register }
    }
  }
  set to {}
  foreach sink $sinks {
    lassign $sink kind name
    if {$kind eq "port"} {
      switch -regexp -- $name {
        {^scan_out} { lappend to scan_output }
        default { lappend to output }
      }
    } else {
      switch -regexp -- $name {
        {^u_channel\d+/} { lappend to partition }
        {\.u_staging\.u_macro/} { lappend to staging_sram }
        {\.u_reorder\.u_macro/} { lappend to reorder_sram }
        {/SI$} { lappend to scan_shift }
        {/SE$} { lappend to scan_enable }
        {^u_axi_} { lappend to axi_register }
        default { lappend to top_register }
      }
    }
  }
  set to [lsort -unique $to]
  if {[llength $to] != 1} {
    set to [join $to +]
  }
  # Name the groups that the hand-off asks about
  if {$from eq "client_input"} {
    return "client inputs to [expr {$to in {staging_sram reorder_sram} ? "SRAM write ports" : $to}]"
  }
  if {$from eq "partition"} {
    return "partition outputs to $to"
  }
  if {$to eq "partition"} {
    return "$from to partition inputs"
  }
  if {$to in {staging_sram reorder_sram}} {
    return "$from to SRAM ports ($to)"
  }
  if {$from eq "sram_read"} {
    return "SRAM read data to $to"
  }
  if {$from eq "axi_register" && $to eq "top_register" || $from eq "top_register" && $to eq "axi_register"} {
    return "aclk crossings ($from to $to)"
  }
  return "$from to $to"
}

# Count
set counts {}
set areas {}
set total 0
set total_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE"} {
    set all_area [expr {$all_area + $area}]
  }
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set in ""
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out [$iterm getNet]
    }
  }
  if {$in eq "" || $out eq "" || $in eq "NULL" || $out eq "NULL"} {
    set group "unconnected"
  } else {
    set group [group_of [source_of $in] [sinks_of $out]]
  }
  dict incr counts $group
  dict set areas $group [expr {[dict exists $areas $group] ? [dict get $areas $group] + $area : $area}]
  incr total
  set total_area [expr {$total_area + $area}]
}
if {$total == 0} {
  error "census: no hold cells found"
}

# Report, largest group first
set report $::env(CENSUS_REPORT)
set stream [open $report w]
puts $stream [format "# hold cells of %s final: %d cells, %.1f um2 (%.2f%% of %.1f um2 of cells)" \
  [$block getName] $total $total_area [expr {100 * $total_area / $all_area}] $all_area]
puts $stream "# group\tcells\tarea_um2\tshare_of_hold_area_pct"
foreach group [lsort -command {apply {{a b} {
  expr {[dict get $::counts $b] - [dict get $::counts $a]}
}}} [dict keys $counts]] {
  puts $stream [format "%s\t%d\t%.1f\t%.1f" $group [dict get $counts $group] [dict get $areas $group] \
    [expr {100 * [dict get $areas $group] / $total_area}]]
}
close $stream
puts "census: $total hold cells in [dict size $counts] groups, see $report"
