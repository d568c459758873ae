# Floorplan

source [file join [file dirname [info script]] kit.tcl]
set flow_dir [file dirname [file normalize [info script]]]

read_kit_lef
if {$level eq "struma_bev"} {
  read_partition_views ""
}
read_kit_liberty $corner
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
set_kit_rc
set_kit_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.270
set core_margin 1.08
set target_utilization 0.56

# Cell area as it will stand at placement. Flops are counted at the area of
# their scan twin, and growth_factor covers repair.
proc area_at_placement {growth_factor} {
  global block db
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]
        && ![string match *reset_sync* [$inst getName]]} {
      set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
      set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    }
    set cells [expr {$cells + $area}]
  }
  return [list [expr {$cells * $growth_factor}] $macros]
}

# Tap cells at the kit's spacing, two per row segment and one every 25 um.
proc tap_area {core_width core_height} {
  global row_height site_width
  set rows [expr {int($core_height / $row_height)}]
  set per_row [expr {2 + int($core_width / 25.0)}]
  return [expr {$rows * $per_row * $site_width * $row_height}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

proc snap_down {value step} {
  return [expr {round(floor($value / $step + 1e-9)) * $step}]
}

# Macro pins sit on the M4 tracks only if the macro's y is a multiple of the
# M4 pitch, and place_macro rounds to the nearest one, which can push a macro
# out of the core. Callers round themselves with this pitch.
set macro_pitch 0.048

proc find_macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "placed %-40s %-18s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orientation $x $y]
}

# Build the level's floorplan: die, macros and pin regions
source $flow_dir/$level.tcl

# Place the pins on the edges given above. A partition keeps its horizontal
# pins on M4 alone, because no offset puts both the M4 and the M6 pins of a
# mirrored lane on the top's tracks.
# A revision that keeps another's pins copies their shapes from
# PIN_PLACEMENT, one line a shape (pin, shape index, layer, box).
if {[info exists ::env(PIN_PLACEMENT)]} {
  set tech [$db getTech]
  set file [open $::env(PIN_PLACEMENT)]
  set pins {}
  while {[gets $file line] >= 0} {
    lassign $line name index layer_name x_min y_min x_max y_max
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin placement names $name, which the netlist lacks"
    }
    if {![dict exists $pins $name $index]} {
      dict set pins $name $index [odb::dbBPin_create $bterm]
      [dict get $pins $name $index] setPlacementStatus PLACED
    }
    odb::dbBox_create [dict get $pins $name $index] [$tech findLayer $layer_name] $x_min $y_min $x_max $y_max
  }
  close $file
  foreach bterm [$block getBTerms] {
    if {![dict exists $pins [$bterm getName]]} {
      error "pin placement has no shape for [$bterm getName]"
    }
  }
  puts "floorplan: [dict size $pins] pins copied from $::env(PIN_PLACEMENT)"
} elseif {$level eq "struma_bev"} {
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
} else {
  place_pins -hor_layers {M4} -ver_layers {M5} -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}

save_stage 1_floorplan
