set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $::env(TABLE_VIEWS)/bpu_table.lef
read_def $::env(PICTURE_DEF)

# the long die, at a width that keeps the file small
save_image -width 640 $::env(PICTURE_FILE)
