# Scan flop swap

source flow/kit.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
load_stage 1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set enable_port [$block findBTerm $scan_enable]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable_net
}

# Swap every flop for its scan twin
# The twin has the flop's pins plus SE and SI, which dbInst swapMaster refuses, so
# each flop is rebuilt under its own name. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin NULL
  foreach {plain scan} $scan_twins {
    set name [string map [list $plain $scan] [$master getName]]
    if {$name ne [$master getName]} {
      set twin [$db findMaster $name]
      break
    }
  }
  if {$twin eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

save_stage 2_scan_swap
