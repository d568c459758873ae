# Global route, repair, detailed route and fill

source [file join [file dirname [info script]] kit.tcl]
set ::clock_tree_built 1
load_stage_corners 7_cts
set_propagated_clock [all_clocks]
set_max_transition 100 -clock_path [all_clocks]

# Keep vias off the pin edge of each register file. Its M4 obstruction
# leaves a 0.1 um strip along that edge open, and the router then drops
# from M5 onto the pins inside the strip, beside the ends of the macro's own
# supply rails, which it cannot clear. With the strip closed to V4 every pin
# is reached on M4 from outside the macro.
set block [ord::get_db_block]
set via_layer [[[ord::get_db] getTech] findLayer V4]
set strip [ord::microns_to_dbu 0.1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set pins_box [odb::Rect]
  set first 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {$first} {
      set pins_box [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set first 0
    } else {
      $pins_box merge $box
    }
  }
  set x_min [$pins_box xMin]
  set x_max [$pins_box xMax]
  if {$x_min == [[$inst getBBox] xMin]} {
    set x_max [expr {$x_min + $strip}]
  } else {
    set x_min [expr {$x_max - $strip}]
  }
  odb::dbObstruction_create $block $via_layer $x_min [$pins_box yMin] $x_max [$pins_box yMax]
}

# Route globally, which stops on any overflow that is left
set_routing_layers -signal $routing_layers -clock $routing_layers
global_route -congestion_iterations 30 -congestion_report_file $layout_dir/8_congestion.rpt -verbose

# Repair on the global routes at both corners
estimate_parasitics -global_routing
read_port_budgets
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
if {$level eq "struma_bev"} {
  source [file join [file dirname [info script]] route_top_ports.tcl]
}
if {$level ne "struma_bev"} {
  free_hold_delay_cells
  repair_timing -hold -hold_margin [dict get {bev_lane 8 bev_grid 8} $level]
  bar_hold_delay_cells
}
detailed_placement
global_route -end_incremental
check_placement -verbose

# Judge the global route before the detailed route is spent on it
estimate_parasitics -global_routing
set report $layout_dir/8_global_route_timing.rpt
report_check_types -max_delay -scenes SS -format slack_only > $report
report_check_types -min_delay -scenes FF -format slack_only >> $report
report_tns >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes SS -group_path_count 5 >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing on global routes:\n[exec head -14 $report]"
save_stage 8_global_route
set setup_limit [expr {[info exists ::env(ROUTE_SETUP_LIMIT)] ? $::env(ROUTE_SETUP_LIMIT) : -20}]
if {[sta::worst_slack -max] < $setup_limit} {
  error "setup on the global routes misses by more than [expr {-$setup_limit}] ps: no detailed route"
}

# Route in detail
# ASAP7 has no antenna rules, so no diodes are inserted.
detailed_route -output_drc $layout_dir/8_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1


# Let the top's hold repair use the delay cells
if {$level eq "struma_bev"} {
  source [file join [file dirname [info script]] route_top_hold.tcl]
}

# Repair again on extracted wires and keep 6 ps of hold. At the top this is
# the only hold repair, and it pads no end that already meets its margin:
# padding put three or four delay cells on many load and drain bits that
# needed one. The top keeps 3 ps more, because sign-off's extraction reads its
# clock nets about that much slower at FF than this one, which shows on the
# paths from the partitions into the top (run 13).
# A revision may keep setup margin here (ROUTE_SETUP_MARGIN, in ps) for
# the derate that sign-off adds and this timing leaves out.
# A partition may keep more hold here (ROUTE_HOLD_MARGIN, in ps), so that
# the ECO's 10 ps finds fewer ends to pad within its 3% of the cells.
set routed_setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 0}]
if {$level eq "struma_bev"} {
  repair_on_routed_wires $routed_setup_margin 9 $platform/rcx_patterns.rules 1
} else {
  set routed_hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 6}]
  repair_on_routed_wires $routed_setup_margin $routed_hold_margin $platform/rcx_patterns.rules
}

# Fill the rows with every flavour, since a gap between two cells of one
# flavour takes a filler of that implant
filler_placement [concat {*}[lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
save_stage 8_route
