# Top floorplan

# Size the die from the partitions' abstracts: lanes 0 and 1 on the north,
# the grid in the middle, lanes 2 and 3 mirrored on the south, 10 um channels
# between the rows, and strips of 9 um on the west and east edges
set strip 9.0
set channel 10.0
set top_margin 2.16
set lane_master [$db findMaster bev_lane]
set grid_master [$db findMaster bev_grid]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set grid_width [ord::dbu_to_microns [$grid_master getWidth]]
set grid_height [ord::dbu_to_microns [$grid_master getHeight]]
set region_width [expr {max($grid_width, 2 * $lane_width + $channel)}]

# Widen the east strip, which holds the output buffer, where TOP_EAST_STRIP
# (um) asks for it. Release 1.4's eight-entry buffer fills about 70% of a 9 um
# strip, and the placer spread it into the channels beside the grid.
set east_strip [expr {[info exists ::env(TOP_EAST_STRIP)] ? $::env(TOP_EAST_STRIP) : $strip}]
set core_width [snap [expr {$strip + $east_strip + $region_width}] $site_width]
set core_height [snap [expr {2 * $lane_height + 2 * $channel + $grid_height}] $row_height]

# With TOP_STACK=south the rows are stacked from the south edge: each row
# starts one channel above the row below, rounded down to the partition
# grid, and the core is rounded up above the north lanes. No rounding then
# lands in a channel, whatever the partitions' heights.
set partition_pitch 0.192
set stack_from_south [expr {[info exists ::env(TOP_STACK)] && $::env(TOP_STACK) eq "south"}]
if {$stack_from_south} {
  source $flow_dir/top_stack.tcl
  set stack [stack_from_south $lane_height $grid_height $top_margin $channel $partition_pitch $row_height]
  dict with stack {}
}
set die_width [expr {$core_width + 2 * $top_margin}]
set die_height [expr {$core_height + 2 * $top_margin}]
puts [format "top die %.3f x %.3f um, ratio %.2f" $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_margin $top_margin [expr {$top_margin + $core_width}] [expr {$top_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the partitions on a grid that the M4 to M7 tracks share
proc partition_of {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst getName] eq $pattern} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "no single partition instance $pattern"
  }
  return [lindex $found 0]
}
set west [snap [expr {$top_margin + $strip}] $partition_pitch]
if {!$stack_from_south} {
  set south [snap $top_margin $partition_pitch]
  set grid_y [snap [expr {$top_margin + $lane_height + $channel}] $partition_pitch]
  set north [snap_down [expr {$top_margin + $core_height - $lane_height}] $partition_pitch]
}

# Put the east lanes one channel east of the west lanes, rounded down to the
# grid, so that the gap stays within 10 um. The grid is 0.11 um wider than two
# lanes and a channel, so the east lanes end just short of its east edge.
set east_lane [snap_down [expr {$west + $lane_width + $channel}] $partition_pitch]
place_macro_at [partition_of u_lane0] $west $north R0
place_macro_at [partition_of u_lane1] $east_lane $north R0
place_macro_at [partition_of u_grid] $west $grid_y R0
place_macro_at [partition_of u_lane2] $west $south MX
place_macro_at [partition_of u_lane3] $east_lane $south MX

# Report the channels
set lane_gap [expr {$east_lane - $west - $lane_width}]
set south_gap [expr {$grid_y - $south - $lane_height}]
set north_gap [expr {$north - $grid_y - $grid_height}]
puts [format "channels: %.3f um between the lanes, %.3f um south and %.3f um north of the grid" \
  $lane_gap $south_gap $north_gap]
foreach gap [list $lane_gap $south_gap $north_gap] {
  if {$gap > $channel + 1e-6} {
    error [format "a channel of %.3f um is wider than %.0f um" $gap $channel]
  }
}

# Put the load stream, clock and reset on the west edge, the output stream on
# the east, AXI4-Lite on the north and scan on the south, both above the west
# strip. No horizontal layer crosses a partition, so a pin over a lane would
# pull its logic into the channel beside the lane, far from the strip.
set west_end [expr {$top_margin + $strip}]
set_io_pin_constraint -pin_names [get_ports {s_axis_load_* clk rst_n}] -region left:*
set_io_pin_constraint -pin_names [get_ports m_axis_bev_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {s_axil_* axil_clk axil_rst_n}] -region top:0-$west_end
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:0-$west_end
