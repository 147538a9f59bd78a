set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# VIEW
# Upper layers and supply nets are hidden, so cells, macros and pins stay readable. Cells of under a pixel
# are not drawn, so a large die needs a wide picture.
set options {}
foreach {control value} {
  "Nets/Power" false "Nets/Ground" false "Layers/M5" false "Layers/M6" false
  "Layers/M7" false "Layers/M8" false "Layers/M9" false "Instances/Physical/*" false
} {
  lappend options -display_option [list $control $value]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
