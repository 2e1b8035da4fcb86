set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

# The supply mesh and the partitions' M5 straps cover the whole die, so the picture leaves
# them out to show the cells, which need about 0.12 um a pixel to be drawn at all.
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M5 false} $::env(PICTURE)
