# Clock tree and timing repair

source [file join [file dirname [info script]] kit.tcl]
load_stage_corners 6_place
set block [ord::get_db_block]

# Take the macros' clock gates off the clock before the tree is built. Each
# clock pin of a macro has a gate of its own, enabled by that port's access.
# The tree builder would treat the gates as sinks and balance them against
# the registers, and then put its own buffer under each gate, which clocks
# the macro a stage late. The gates go back on the register tree below.
set macro_gates {}
set gate_roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "clock pin [$inst getName]/$pin_name has no clock gate of its own"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] ne "NULL"} {
      dict set gate_roots [$gate getName] [[$gate_clock getNet] getName]
      $gate_clock disconnect
    }
    dict lappend macro_gates [$gate getName] [list [$inst getName] $pin_name]
  }
}
puts "clock tree: [dict size $macro_gates] macro clock gates taken off the clock"

# Build the tree at the slow corner
# Aim at 80 ps on the register pins so that every pin of the tree stays under
# the 100 ps that the later ECO holds it to, with room for the routed wires.
# Bound the skew, because the builder would otherwise spend it on timing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_max_transition 100 -clock_path [all_clocks]
estimate_parasitics -placement
# The top's clock nets get no non-default rule. With double spacing on the
# upper half of its tree, sign-off's extraction read the clock at the top's
# registers 6 ps later at FF than the flow's, against 3 ps without (run 13).
# With CLOCK_GATE_COPIES=1 a partition's register clock gates get copies as
# the top's do. The area grid's 64 FIFO entry gates, each of 73 registers,
# otherwise sat high in the tree with subtrees of their own, which the tree
# built at SS left up to 35 ps apart at FF.
if {$level eq "struma_bev"} {
  source [file join [file dirname [info script]] clock_top_gates.tcl]
  build_clock_tree BUFx16f_ASAP7_75t_L $clock_buffers 80 25 60 1
} else {
  if {[info exists ::env(CLOCK_GATE_COPIES)] && $::env(CLOCK_GATE_COPIES)} {
    source [file join [file dirname [info script]] clock_top_gates.tcl]
  }
  build_clock_tree BUFx16f_ASAP7_75t_L $clock_buffers 80 25
}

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

# Hang each macro's gate on the register tree, where the base tree fed the
# macro's own buffer: on the net that drives the leaf buffer nearest to the
# macro pin. The macro keeps that buffer, now between its gate and its pin,
# so the pin sees the same driver and the gate's enable is timed at the
# gate's own clock pin.
set leaf_cache {}
foreach {gate_name pins} $macro_gates {
  set gate [$block findInst $gate_name]
  set root_name [dict get $gate_roots $gate_name]
  if {![dict exists $leaf_cache $root_name]} {
    dict set leaf_cache $root_name [leaf_nets_of $root_name]
  }
  lassign [lindex $pins 0] inst_name pin_name
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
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
    error "no leaf of $root_name for $gate_name"
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  [$gate findITerm CLK] connect $parent

  # Place the gate at the pin, for the legalizer to settle. With
  # MACRO_GATE_CELL naming a clock gate, the gate takes that size and sits at
  # the leaf buffer instead, so that the long wire to the macro is driven by
  # the gate and not by the tree: in the area grid, whose nearest leaves lie
  # up to 60 um from the pins, the gates' clock pins at the far end of the
  # tree's net reached 105.6 ps at SS after the ECO, against 100 ps.
  if {[info exists ::env(MACRO_GATE_CELL)]} {
    lassign [[$best getFirstOutput] getAvgXY] found leaf_x leaf_y
    $gate setLocation $leaf_x $leaf_y
    $gate swapMaster [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
  } else {
    $gate setLocation $pin_x $pin_y
  }
  $gate setPlacementStatus PLACED

  # Give each pin its own buffer below the gate
  foreach entry $pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    set name [string map {\\ "" . _ / _ [ _ ] _} $inst_name]_$pin_name
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $inst_name/$pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
  }
  puts [format "clock tree: gate %s of %s on %s beside leaf %s, %.1f um away" \
    $gate_name $inst_name [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

estimate_parasitics -placement
repair_tree_slew 80 25

# Set the top's own registers against the partitions and the lite tree
if {$level eq "struma_bev"} {
  source [file join [file dirname [info script]] clock_top.tcl]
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

# With OUTPUT_PORT_BUFFERS=1 a partition gives each output port that shares
# its net with other loads a buffer of its own, as the top does on its global
# routes. A scan chain stitched by location can end on a functional
# register, whose output then drives logic and a scan_out pin on one net.
if {$level ne "struma_bev" && [info exists ::env(OUTPUT_PORT_BUFFERS)] && $::env(OUTPUT_PORT_BUFFERS)} {
  set output_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] <= 1} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
      -buffer_name output_buffer_$output_buffers -net_name output_net_$output_buffers
    set_dont_touch [get_nets [[$bterm getNet] getName]]
    incr output_buffers
  }
  puts "clock tree: $output_buffers output ports buffered"
}

# Pad the input ports named in PORT_HOLD_PADS whose buffer drives register D
# pins alone, once for all their registers: a delay cell for hold and a
# BUFx4 to drive the registers. The area grid's FIFO entries take the update
# ports with nothing between pin and D, and about half of them are clocked
# after the port budgets' reference register, so each of their 4,672 D pins
# would otherwise get hold buffers of its own.
if {[info exists ::env(PORT_HOLD_PADS)]} {
  set padded 0
  foreach bterm [$block getBTerms] {
    set named 0
    foreach pattern $::env(PORT_HOLD_PADS) {
      if {[string match $pattern [$bterm getName]]} {
        set named 1
      }
    }
    if {!$named} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set buffer_output [$buffer findITerm Y]
    set registers_only 1
    foreach load [[$buffer_output getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      if {[[$load getMTerm] getName] ne "D" || ![[[$load getInst] getMaster] isSequential]} {
        set registers_only 0
        break
      }
    }
    if {!$registers_only} continue
    lassign [$buffer_output getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set net_name [[$buffer_output getNet] getName]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] -location $location \
      -buffer_name port_drive_$padded -net_name port_drive_net_$padded
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -net [get_nets $net_name] -location $location \
      -buffer_name hold_port_$padded -net_name hold_port_net_$padded
    incr padded
  }
  detailed_placement
  estimate_parasitics -placement
  puts "clock tree: $padded input ports padded for hold"
}

# Repair at both corners
# Repair slew with scan_en free. The functional constraints hold it at 0, and
# repair_design would then leave the slew of its buffer tree unchecked.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10

# A partition leaves 8 ps of hold in hand for flat timing at the top, which
# reads hold inside a block a few ps worse than the block alone. The top
# repairs hold only on extracted wires, because the estimates make the long
# trunk nets of its core tree slow. They clock u_egress 34 ps late against the
# grid's drain at placement and 60 ps late on global routes, and every buffer
# that they ask for stays in the routed layout.
if {$level ne "struma_bev"} {
  free_hold_delay_cells
  repair_timing -hold -hold_margin 8
  bar_hold_delay_cells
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
