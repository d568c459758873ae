# Congestion map

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
source $platform/openRoad/make_tracks.tcl

# Route again in this session, because the heat map needs the router's own
# grid and the design arrives as DEF
set_routing_layers -signal M2-M6 -clock M2-M6
global_route
save_image -resolution 0.4 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Misc/Instances/*} false} \
  $::env(PICTURE_PNG)
