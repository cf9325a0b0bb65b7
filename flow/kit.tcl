# ASAP7 views and stage files

# Read the technology and the cells
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_64x64.lef

# Read the abstracts of hardened blocks
# A level with blocks names their abstracts in block_lefs, and their timing
# views by corner in block_libraries, before it sources this file.
if {[info exists block_lefs]} {
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# List a corner's timing views
# The SRAM has a typical view alone, which stands in at every corner. The FF
# corner ships two SIMPLE RVT views, and sign-off times the older one.
proc corner_libraries {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group version} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
      lappend files $::kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_$version
    }
  }
  lappend files $::kit/lib/NLDM/fakeregfile_64x64.lib
  if {[info exists ::block_libraries]} {
    lappend files {*}[dict get $::block_libraries $corner]
  }
  return $files
}

# Read the timing views
# A stage times at the slow corner (SS, 0.63 V, 100 C) in all three thresholds,
# unless it names its corners in kit_corners before it sources this file.
if {![info exists kit_corners]} {
  set kit_corners {ss}
}
if {[llength $kit_corners] > 1} {
  define_corners {*}$kit_corners
}
foreach corner $kit_corners {
  foreach file [corner_libraries $corner] {
    if {[llength $kit_corners] > 1} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
}

# Bar the fractional sizes, as synthesis does, to ease routing
set_dont_use {*x1p*_ASAP7_* *xp*_ASAP7_*}

# Stage files
proc stage_file {stage suffix} {
  return $::env(FLOW_BUILD)/$stage.$suffix
}

proc load_stage {stage} {
  puts "flow: reading [stage_file $stage odb]"
  read_db [stage_file $stage odb]
}

proc save_stage {stage} {
  puts "flow: writing [stage_file $stage odb] with its DEF and netlist"
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK}} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] [stage_file $stage v]
}

# Read constraints strictly
# OpenSTA only warns where a query matches nothing; here that stops the stage.
proc read_constraints {file {mode ""}} {
  if {$mode eq ""} {
    with_output_to_variable text { read_sdc $file }
  } else {
    with_output_to_variable text { read_sdc -mode $mode $file }
  }
  puts -nonewline $text
  set unmatched [regexp -all -line {^.*(not found|does nothing).*$} $text]
  if {$unmatched} {
    error "flow: $file names $unmatched objects that match nothing"
  }
}

# Read every mode's constraints
# The first mode is timed in the corners' own scenes, and each further mode
# gets a scene of its own at every corner, so that repair sees them all.
proc read_modes {modes} {
  set first [lindex $modes 0]
  foreach {mode file} $modes {
    set_mode $mode
    if {$mode ne $first} {
      foreach corner $::kit_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
      }
    }
    read_constraints $file $mode
  }
  set_mode $first
}

# Count supply pins off the grid's nets
proc open_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} &&
          ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
        incr count
      }
    }
  }
  return $count
}

# Collect failed checks
set flow_failures {}

proc flow_check {ok message} {
  if {$ok} {
    puts "flow: pass: $message"
  } else {
    puts "flow: FAIL: $message"
    lappend ::flow_failures $message
  }
}

proc flow_verdict {} {
  if {[llength $::flow_failures]} {
    error "flow: [llength $::flow_failures] checks failed"
  }
}
