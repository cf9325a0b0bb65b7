# kinnow_qdrc power grid

source flow/kit.tcl
source flow/kinnow_qdrc/settings.tcl
load_stage 3_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supplies
# The partitions' and SRAMs' supply pins are named as the cells' are.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the free lanes between the reserved M7 stripes
# A pair of M7 straps, one of each net, goes into the middle of every
# grid_top_strap_lanes-th lane, clear of the chip's tracks.
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserve_layer} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]
if {[llength $stripes] < 2} {
  error "grid: no $reserve_layer stripes to keep clear of"
}
lassign [lindex $stripes 0] first_start first_end
set stripe_pitch [expr {([lindex $stripes 1 0] - $first_start) / double($dbu)}]
set lane_start [expr {$first_end / double($dbu)}]
set lane_width [expr {$stripe_pitch - ($first_end - $first_start) / double($dbu)}]
set pair_width [expr {2 * $grid_top_strap_width + $grid_top_strap_spacing}]
set top_offset [expr {round(($lane_start + ($lane_width - $pair_width) / 2) * 1000) / 1000.0}]
set top_pitch [expr {$grid_top_strap_lanes * $stripe_pitch}]
puts [format "grid: %s straps in lanes of %.3f um every %.3f um, first at %.3f um" \
  $grid_pin_layer $lane_width $top_pitch $top_offset]

# Draw the core grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
foreach {layer options} $grid_straps {
  add_pdn_stripe -grid core -layer $layer {*}$options
}
add_pdn_stripe -grid core -layer $grid_pin_layer -width $grid_top_strap_width \
  -spacing $grid_top_strap_spacing -pitch $top_pitch -offset $top_offset
foreach pair $grid_connects {
  set lower [lindex $pair 0]
  if {[dict exists $grid_cut_pitch $lower]} {
    add_pdn_connect -grid core -layers $pair -cut_pitch [dict get $grid_cut_pitch $lower]
  } else {
    add_pdn_connect -grid core -layers $pair
  }
}

# Join the partitions
# Their supply pins are M6 straps, which the M7 straps cross.
define_pdn_grid -name partitions -macro -cells $partition -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch [dict get $grid_cut_pitch M6]

# Strap the SRAMs
# Their supply pins are M4 bars across the macro. M5 straps cross them and reach
# the M6 straps above.
define_pdn_grid -name srams -macro -cells $sram -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 {*}$sram_straps
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

save_stage 4_grid
