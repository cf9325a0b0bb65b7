# Hand-off constraints of a routed level

# Read the routed netlist at SS and FF
source flow/$::env(FLOW_LEVEL)/settings.tcl
set kit_corners $repair_corners
source flow/kit.tcl
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# Read both modes as the routed stages do
# The port budgets are taken from the extracted clock tree here, and
# write_sdc then gives them as plain delays against a named register pin.
set ::clock_tree_built 1
read_modes [list func $sdc shift $shift_sdc]

# Write each mode behind a header that names its origin
# write_sdc names the slow corner's library in every set_driving_cell, which
# a session of the fast corner alone cannot read. The library is dropped, so
# that the cell is found at whichever corner is read, as the committed
# constraints give it.
set folder $::env(HANDOFF_FOLDER)
set titles {func "functional mode" shift "scan shift mode"}
foreach mode {func shift} {
  set file $folder/${design}_$mode.sdc
  write_sdc -mode $mode $file.body
  set body [open $file.body]
  set text [read $body]
  close $body
  file delete $file.body
  set dropped [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
  set target [open $file w]
  puts $target "# $design [dict get $titles $mode]"
  puts $target "# Written from commit $::env(HANDOFF_COMMIT), mode $mode, by a timing session of"
  puts $target "# the routed netlist and its parasitics at [join $kit_corners { and }]."
  puts -nonewline $target $text
  close $target
  puts "handoff: wrote $file, with the library dropped from $dropped driving cells"
}
