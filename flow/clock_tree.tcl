# Clock tree and timing repair

source [file join [file dirname [info script]] kit.tcl]
load_stage_corners 6_place
set block [ord::get_db_block]

# Take the macros' clock pins off the net before the tree is built. The tree
# builder would otherwise give them a macro tree of their own, clocked far
# ahead of the registers, and hold repair would pay for the gap.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend macro_clocks [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: clock pins of [dict size $macro_clocks] macros taken off their nets"

# Build the tree at the slow corner
# Aim at 80 ps on the register pins so that every pin of the tree stays under
# the 100 ps that the later ECO holds it to, with room for the routed wires.
# Bound the skew, because the builder would otherwise spend it on timing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_max_transition 100 -clock_path [all_clocks]
estimate_parasitics -placement
build_clock_tree BUFx16f_ASAP7_75t_L $clock_buffers 80 25

# Find the leaves that buffers alone join to a net, so that a macro never
# lands behind a clock gate
proc leaf_nets_of {root_name} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    set upper $net
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set upper [[[$driver getInst] findITerm A] getNet]
      set driver [$upper getFirstOutput]
    }
    if {[$upper getName] eq $root_name && $upper ne $net} {
      dict set leaves [$net getName] $net
    }
  }
  return [dict values $leaves]
}

# Hang each macro on the register tree: a buffer of its own on the net that
# drives the nearest leaf buffer, so that it is clocked with the registers
set leaf_cache {}
foreach {inst_name pins} $macro_clocks {
  set inst [$block findInst $inst_name]
  set root_name [lindex $pins 0 1]
  if {![dict exists $leaf_cache $root_name]} {
    dict set leaf_cache $root_name [leaf_nets_of $root_name]
  }
  set first_pin [$inst findITerm [lindex $pins 0 0]]
  lassign [$first_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach net [dict get $leaf_cache $root_name] {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name for $inst_name"
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set load_pins {}
  foreach entry $pins {
    set iterm [$inst findITerm [lindex $entry 0]]
    $iterm connect $parent
    lappend load_pins [get_pins $inst_name/[lindex $entry 0]]
  }
  set name [string map {\\ "" . _ / _ [ _ ] _} $inst_name]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $load_pins \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
  puts [format "clock tree: %s on %s beside leaf %s, %.1f um away" \
    $inst_name [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement
repair_tree_slew 80 25

# Mean rising arrival of clock pins at the slow corner
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Clock the load registers from an early tap
# The 514 load inputs have a minimum input delay of 0 ns at the mean clock
# arrival, so registers clocked with the rest would need a hold buffer on
# every input. Each leaf that drives the 512 data registers gets a copy one
# level up the tree, and the registers move to it. The copy stands at the
# centre of its registers, because one left where the leaf stood took 50 ps
# at FF to reach them and clocked them after the mean. The registers behind
# s_axis_load_tvalid stay on their leaves, because its enable tree to
# tile_coef sets the setup slack of the load port.
if {$level eq "struma_bev"} {
  set load_inputs [get_ports {s_axis_load_tdata[*] s_axis_load_tvalid s_axis_load_tlast}]
  set load_clock_pins {}
  foreach pin [get_fanout -from [get_ports {s_axis_load_tdata[*]}] -endpoints_only] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} continue
    set clock_pin [[$db_pin getInst] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict lappend load_clock_pins [[$clock_pin getNet] getName] $clock_pin
  }
  set tap_count 0
  set moved 0
  set taps {}
  dict for {leaf_name pins} $load_clock_pins {
    set leaf [$block findNet $leaf_name]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
      puts "clock tree: $leaf_name has no level above its parent, load registers stay"
      continue
    }
    set grandparent [[[$parent_driver getInst] findITerm A] getNet]
    set tap [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_load_$tap_count]
    set pins [lsort -unique $pins]
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $tap setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block clknet_load_$tap_count]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $grandparent
    [$tap findITerm Y] connect $tap_net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $tap_net
      incr moved
    }
    dict set taps $tap [list $leaf $pins]
    incr tap_count
  }
  global_connect
  puts "clock tree: $moved load registers on $tap_count early taps"
  estimate_parasitics -placement

  # Take back each tap that clocks its registers more than 35 ps ahead of the
  # mean of the top's registers at SS, because a port register may stand at
  # most 50 ps (5% of the period) from that mean
  set top_clock_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend top_clock_pins $pin
    }
  }
  set mean [mean_arrival $top_clock_pins]
  set kept 0
  dict for {tap entry} $taps {
    lassign $entry leaf pins
    set tap_mean [mean_arrival [lmap iterm $pins {timing_pin $iterm}]]
    if {$tap_mean >= $mean - 35.0} {
      incr kept
      continue
    }
    set tap_net [[$tap findITerm Y] getNet]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $leaf
    }
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
  }
  puts [format "clock tree: %d of %d early taps kept, registers at a mean of %.1f ps" $kept $tap_count $mean]
  estimate_parasitics -placement
}

# Delay the lite tree to the core registers that it exchanges data with
# Its own tree is far shallower than the core tree, which also carries the
# partitions' insertion delay. Buffers go in at its root, one at a time,
# until its mean arrival at the slow corner comes within 10 ps of theirs.
if {$level eq "struma_bev"} {
  set lite_clock_pins [all_registers -clock lite_clk -clock_pins]
  set crossing {}
  foreach pin [get_fanout -from [all_registers -clock lite_clk -output_pins] -endpoints_only] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} continue
    set clock_pin [[$db_pin getInst] findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set clock_pin [timing_pin $clock_pin]
    if {"core_clk" in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
      dict set crossing [get_full_name $clock_pin] $clock_pin
    }
  }
  set target [mean_arrival [dict values $crossing]]
  set lite_root [get_name [[[ord::get_db_block] findBTerm axil_clk] getNet]]
  for {set count 0} {$count < 16} {incr count} {
    set lite_mean [mean_arrival $lite_clock_pins]
    puts [format "clock tree: lite registers at %.1f ps, %d crossing core registers at %.1f ps" \
      $lite_mean [dict size $crossing] $target]
    if {$lite_mean >= $target - 10.0} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $lite_root] \
      -buffer_name clkbuf_lite_delay_$count -net_name clknet_lite_delay_$count
    estimate_parasitics -placement
  }
  report_clock_latency -scenes SS
}

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_max_transition 100 -clock_path [all_clocks]
estimate_parasitics -placement

# Put a buffer on every input port of a partition that drives logic
# directly, since a port that switches must see a buffer. Then keep those
# nets as they are, because setup repair would otherwise split them again.
# The top buffers its ports only after its repair on global routes, because
# a fixed buffer on s_axis_load_tvalid cost 75 ps of setup on its enable
# tree to the load registers.
if {$level ne "struma_bev"} {
  puts "clock tree: [buffer_input_ports] input ports buffered"
  hold_input_port_nets
}

# Repair at both corners
# Repair slew with scan_en free. The functional constraints hold it at 0, and
# repair_design would then leave the slew of its buffer tree unchecked.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
if {$level eq "struma_bev"} {
  report_checks -path_delay min -scenes FF -from $load_inputs -format end -group_path_count 3
}

# A partition leaves 8 ps of hold in hand for flat timing at the top, which
# reads hold inside a block a few ps worse than the block alone. The top
# repairs hold only on extracted wires, because the estimates make the long
# trunk nets of its core tree slow. They clock u_egress 34 ps late against the
# grid's drain at placement and 60 ps late on global routes, and every buffer
# that they ask for stays in the routed layout.
if {$level ne "struma_bev"} {
  repair_timing -hold -hold_margin 8
}
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 7_cts

# Report both corners
estimate_parasitics -placement
set report $layout_dir/7_cts_timing.rpt
report_check_types -max_delay -scenes SS -format slack_only > $report
report_check_types -min_delay -scenes FF -format slack_only >> $report
report_check_types -min_delay -scenes SS -format slack_only >> $report
report_tns >> $report
report_tns -min >> $report
report_clock_skew >> $report
report_clock_latency >> $report
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "timing after the tree:\n[exec head -30 $report]"
