# ASAP7 views for one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set level $::env(LEVEL)
set layout_dir $::env(LAYOUT_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# Read the procs that hold the layout tool's own commands
source [file join [file dirname [file dirname [file normalize [info script]]]] tools layout_hooks.tcl]

set macro_names {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# Partitions route up to M6 under the top, which routes up to M7. M1 is left
# to the cells' own pins.
set routing_layers [dict get {bev_lane M2-M6 bev_grid M2-M6 struma_bev M2-M7} $level]
set partition_names {bev_lane bev_grid}

# Keep rows and cells this far from every macro and partition
set halo 2.0

proc read_kit_lef {} {
  global platform macro_names
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
  }
}

# Read every flavour, because synthesis may mix them. The macros have typical
# views only, so that file stands in at every corner. With a scene name the
# files go to that corner of a session that defines several.
proc read_kit_liberty {corner {scene ""}} {
  global platform macro_names
  set nldm $platform/lib/NLDM
  set scene_args [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
        read_liberty {*}$scene_args $file
      }
    }
  }
  foreach macro $macro_names {
    read_liberty {*}$scene_args $nldm/$macro.lib
  }
}

# The top reads the partitions' placed views up to placement, and their
# routed views from the clock tree on
proc partition_view {partition suffix} {
  set dir $::env(BUILD_DIR)/$partition/layout
  if {[info exists ::env(ROUTED_VIEWS)]} {
    return $dir/routed/$partition$suffix
  }
  return $dir/$partition$suffix
}

proc read_partition_views {corner {scene ""}} {
  global partition_names
  set scene_args [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach partition $partition_names {
    read_lef [partition_view $partition .lef]
  }
  if {$corner ne ""} {
    foreach partition $partition_names {
      read_liberty {*}$scene_args [partition_view $partition _$corner.lib]
    }
  }
}

proc set_kit_rc {} {
  global platform
  source $platform/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # Clock wires run on M5, not at the kit's mean of all layers.
  set_wire_rc -clock -layer M5
}

# Keep repair off the weak and the sequential cells that synthesis avoids
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
}

# Free the delay cells for the hold repair of the partitions named in
# PARTITION_HOLD_DELAY_CELLS. They give about twice the delay of a BUFx2 for
# the same area, as the top's hold repair finds, but their output slews can
# exceed the ECO's 100 ps, which then swaps them for buffers.
proc hold_delay_cells_used {} {
  return [expr {[info exists ::env(PARTITION_HOLD_DELAY_CELLS)] && $::level in $::env(PARTITION_HOLD_DELAY_CELLS)}]
}

proc free_hold_delay_cells {} {
  if {[hold_delay_cells_used]} {
    unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  }
}

proc bar_hold_delay_cells {} {
  if {[hold_delay_cells_used]} {
    set_kit_dont_use
  }
}

# Read the constraints of a stage. After the tree, the port budgets take the
# register nearest the clock's mean arrival as reference pin, chosen when the
# SDC is read. With PORT_BUDGETS_ON_WIRES set, the first read leaves the
# reference out, and read_port_budgets reads the SDC again once the stage has
# its wires, so that the reference is chosen on wires as sign-off chooses it.
proc read_stage_sdc {} {
  if {[info exists ::env(PORT_BUDGETS_ON_WIRES)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set ::clock_tree_built 0
    read_sdc $::env(SDC)
    set ::clock_tree_built 1
    set ::port_budgets_pending 1
  } else {
    read_sdc $::env(SDC)
  }
}

proc read_port_budgets {} {
  if {![info exists ::port_budgets_pending]} {
    return
  }
  unset ::port_budgets_pending
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  puts "port budgets: read again on the stage's wires"
}

proc load_stage {stage} {
  global layout_dir level corner
  read_kit_lef
  if {$level eq "struma_bev"} {
    read_partition_views $corner
  }
  read_kit_liberty $corner
  read_db $layout_dir/$stage.odb
  read_stage_sdc
  set_kit_rc
  set_kit_dont_use
}

# Buffer each input port that drives more than one load or a cell that is
# no buffer, and return the count. With buffers_pass set, a port that drives
# buffers alone is left as it is.
proc buffer_input_ports {{buffers_pass 0}} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {$buffers_pass && [lsearch -not [lmap load $loads {string match BUF* [[[$load getInst] getMaster] getName]}] 1] < 0} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$count -net_name port_net_$count
    incr count
  }
  return $count
}

# Keep every input port net that reaches a single cell as it is
proc hold_input_port_nets {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[llength [$net getITerms]] == 1} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# Load a stage with the slow and the fast corner, for repair after the tree
proc load_stage_corners {stage {corners {SS FF}}} {
  global layout_dir level
  read_kit_lef
  if {$level eq "struma_bev"} {
    foreach partition {bev_lane bev_grid} {
      read_lef [partition_view $partition .lef]
    }
  }
  define_corners {*}$corners
  foreach corner $corners {
    if {$level eq "struma_bev"} {
      foreach partition {bev_lane bev_grid} {
        read_liberty -corner $corner [partition_view $partition _$corner.lib]
      }
    }
    read_kit_liberty $corner $corner
  }
  read_db $layout_dir/$stage.odb
  read_stage_sdc
  set_kit_rc
  set_kit_dont_use
}

proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
  write_verilog $layout_dir/$stage.v
  puts "saved $layout_dir/$stage.odb"
}
