# Partition views for the top

source flow/kit.tcl
read_db $::env(FLOW_PARTITION_DB)
set views [file dirname $::env(FLOW_PARTITION_LIB)]
file mkdir $views

# Take the partition's functional constraints
# The driving cells go, because the timing model would count the slow
# library's driver into every arc. The case analysis on the scan pins goes too,
# so that the view keeps the scan arcs that the top's shift mode times.
set source [open $::env(FLOW_PARTITION_SDC)]
set lines [split [read $source] \n]
close $source
set sdc $views/views.sdc
set target [open $sdc w]
foreach line $lines {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
    puts $target $line
  }
}
close $target
read_constraints $sdc

# Estimate the wires
source $kit/setRC.tcl
estimate_parasitics -placement

# Write the timing view and the abstract
# This session reads the slow corner alone, so the view holds that corner's
# delays and nothing of another.
write_timing_model -library_name [[ord::get_db_block] getName] $::env(FLOW_PARTITION_LIB)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_PARTITION_LEF)
puts "views: wrote $::env(FLOW_PARTITION_LIB) and $::env(FLOW_PARTITION_LEF)"
