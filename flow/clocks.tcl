# Clock arrival measurement

# List a clock's register clock pins
# Clock gates pass the clock on and are no sinks.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Find a pin's clock arrival in one scene, midway between early and late
proc clock_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clocks: no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Name the session's scenes
proc scene_names {} {
  lmap scene [sta::scenes] { $scene name }
}

# Find the skew group of a register
# Returns the first group of the clock whose patterns match, or "base".
proc skew_group {name clock groups} {
  dict for {group spec} $groups {
    if {[dict get $spec clock] ne $clock} {
      continue
    }
    foreach pattern [dict get $spec registers] {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return base
}

# Measure a clock's arrivals by skew group in one scene
# Returns, for "base" (the registers of no group) and for each group that has
# registers, the count, mean, earliest and latest arrival, and the offset of
# the mean from the base's mean.
proc group_arrivals {clock scene groups} {
  set arrivals {}
  foreach pin [clock_sinks $clock] {
    set group [skew_group [get_full_name [get_property $pin instance]] $clock $groups]
    dict lappend arrivals $group [clock_arrival $pin $clock $scene]
  }
  set base [mean [dict get $arrivals base]]
  set found {}
  dict for {group values} $arrivals {
    dict set found $group [dict create count [llength $values] mean [mean $values] \
      earliest [tcl::mathfunc::min {*}$values] latest [tcl::mathfunc::max {*}$values] \
      offset [expr {[mean $values] - $base}]]
  }
  return $found
}
