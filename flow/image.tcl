# Layout picture from a DEF, drawn by OpenROAD's viewer
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
}
read_def $::env(IMAGE_DEF)

# Cells, macros and pins, without the supply grid, taps and end caps
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_FILE)
