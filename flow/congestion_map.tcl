# Global-route congestion of a placed layout, as the viewer's routing congestion map: the map's values
# by gcell in a CSV and a picture of it. The routes are made here and not kept.
set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(IN_DEF)
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion

# the map exists only once the viewer is up
gui::show {
  gui::fit
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(MAP_CSV)
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false
