set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(IN_DEF)

# cells and macros only, with the spare clusters highlighted and the fix's nets where a revision has them
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 1
  if {[info exists ::env(PICTURE_NETS)]} {
    gui::set_display_controls "Layers/*" visible true
    foreach pattern $::env(PICTURE_NETS) {
      select -type Net -name $pattern -highlight 0
    }
  }
  set area [expr {[info exists ::env(PICTURE_AREA)] ? [list -area $::env(PICTURE_AREA)] : {}}]
  save_image {*}$area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false
