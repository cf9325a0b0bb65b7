# Scan tracing through the netlist

# Step back from an input pin through buffers and inverters to what drives it:
# {port NAME}, {inst NAME} or nothing.
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      return [list inst [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$inst findITerm QN] ne "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Count the chains of each clock
# A count of * takes the scan ports that the other clocks leave.
proc chain_counts {block chains} {
  set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
  set fixed [tcl::mathop::+ {*}[lsearch -all -inline -not -exact [dict values $chains] *]]
  set counts [dict map {clock count} $chains { expr {$count eq "*" ? $ports - $fixed : $count} }]
  if {[tcl::mathop::+ {*}[dict values $counts]] != $ports} {
    error "scan: the design has $ports scan inputs and the settings $chains"
  }
  return $counts
}

# Map each scan flop to its clock port
proc scan_domains {block} {
  set domains {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      dict set domains [$inst getName] [clock_source [$inst findITerm CLK]]
    }
  }
  return $domains
}

# List the synchronizers' first stages
# A scan flop whose data comes, through buffers and inverters alone, from a flop
# of another clock or from an asynchronous input starts a synchronizer.
proc first_stages {block domains async_inputs} {
  set found {}
  dict for {name clock} $domains {
    lassign [data_source [[$block findInst $name] findITerm D]] kind source
    if {($kind eq "port" && $source in $async_inputs) ||
        ($kind eq "inst" && [dict exists $domains $source] && [dict get $domains $source] ne $clock)} {
      lappend found $name
    }
  }
  return $found
}

# Follow a chain's net, through buffers and inverters, to the next scan flop or scan output
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list inst [$iterm getInst]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}
