# Layout picture

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# Draw the placed cells, pins and grid
save_image -width 1000 $::env(PICTURE_FILE)
