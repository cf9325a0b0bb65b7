# qdrc_channel power grid

source flow/kit.tcl
source flow/qdrc_channel/settings.tcl
load_stage 3_pins

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw the grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
foreach {layer options} $grid_straps {
  add_pdn_stripe -grid core -layer $layer {*}$options
}
foreach pair $grid_connects {
  add_pdn_connect -grid core -layers $pair
}
pdngen

save_stage 4_grid
