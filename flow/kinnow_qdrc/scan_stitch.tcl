# kinnow_qdrc scan chain stitch

source flow/kit.tcl
source flow/kinnow_qdrc/settings.tcl
load_stage 4_grid
read_constraints $sdc
set block [ord::get_db_block]

# Place roughly
# The chains follow this first placement, so flops that lie together shift together.
global_placement -density $place_density

proc net_of {object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $object connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the first stages of the reset synchronizers
# Such a flop takes its data, through buffers and inverters alone, from an
# asynchronous input, and must not end a chain.
proc driven_by_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Sort the scan flops by clock
set domain_of {}
foreach {clock count} $scan_chains {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    error "scan: $name is clocked by none of the chains' clocks"
  }
  dict lappend flops [dict get $domain_of $name] [list $inst {*}[centre $inst]]
  if {[driven_by_port [$inst findITerm D]] in $scan_async_inputs} {
    lappend first_stages $name
  }
}
puts "scan: [llength $first_stages] synchronizer first stages"

# Count the scan ports
# The top's own chains take the last of them.
set ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr ports
  }
}
set own 0
foreach {clock count} $scan_chains {
  incr own $count
}
set chain [expr {$ports - $own}]
puts "scan: chains $chain to [expr {$ports - 1}] are the top's own"

# Order each chain
# The flops of a clock are cut into as many bands, by height, as it has chains.
# A chain runs east along the lower half of its band and back west along the
# upper half, so it starts and ends at the west edge beside its scan ports.
set plans {}
foreach {clock count} $scan_chains {
  set members [lsort -integer -index 2 [dict get $flops $clock]]
  set total [llength $members]
  set ports {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$chain + $i}]
    set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
    lappend ports [list $index [[$pin getBBox] yMin]]
  }
  set band 0
  foreach port [lsort -integer -index 1 $ports] {
    set index [lindex $port 0]
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members_in_band [lrange $members $first $last]
    set half [expr {[llength $members_in_band] / 2}]
    set east [lsort -integer -index 1 [lrange $members_in_band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $members_in_band $half end]]
    set order [lmap member [concat $east $west] { lindex $member 0 }]

    # End no chain on a synchronizer's first stage, whose output must feed only its second stage.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [[lindex $order $end] getName] in $first_stages} {
      incr end -1
    }
    set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
    dict set plans $index $order
    incr band
  }
  incr chain $count
}

# Stitch
# ASAP7's scan flops have only QN, so each chain inverts at every stage.
dict for {index order} $plans {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [net_of $scan_in "scan_in\[$index\]"]
  set stage 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain${index}_[incr stage]"]
  }

  # Free the port from the low tie of the RTL, and drop the buffer that drove it.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie [$scan_out getNet]
  if {$tie ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie getITerms]] <= 1 && ![llength [$tie getBTerms]]} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
  }
  $scan_out connect $previous
  puts "scan: chain $index holds [llength $order] flops"
}

# Report chains over the limit
# The stitch goes on so that the design can be placed; the floorplan check
# fails on such chains.
dict for {index order} $plans {
  if {[llength $order] > $scan_max_length} {
    puts "scan: chain $index is over the limit of $scan_max_length flops"
  }
}

save_stage 5_scan_stitch
