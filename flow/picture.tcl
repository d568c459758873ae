# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {$::env(LEVEL) eq "struma_bev"} {
  set view_dir [expr {[info exists ::env(ROUTED_VIEWS)] ? "routed/" : ""}]
  foreach partition {bev_lane bev_grid} {
    read_lef $::env(BUILD_DIR)/$partition/layout/$view_dir$partition.lef
  }
}
read_def $::env(PICTURE_DEF)

# Drop rows and supply wires from this session, so that the cells show
set block [ord::get_db_block]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
save_image -resolution $resolution $::env(PICTURE_PNG)
