# Picture of the ECO's corner of the top: its nets highlighted over the cells and the wiring round them.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

foreach net $::env(PICTURE_NETS) {
  select -type Net -name $net -highlight 0
}
# Only the highlighted nets are drawn over the cells; fill is left out.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false}]
save_image -area $::env(PICTURE_AREA) -resolution 0.02 {*}$options $::env(PICTURE_FILE)
