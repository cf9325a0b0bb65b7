# kinnow_qdrc layout picture

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_64x64.lef
read_lef $::env(FLOW_PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# Draw the cells and macros
# The supply straps and the chip's M7 stripes would cover the whole die, so
# they are left out.
set hidden {Nets/Power Nets/Ground Blockages/Routing Blockages/Placement Layers/M7}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 4000 {*}$options $::env(PICTURE_FILE)
