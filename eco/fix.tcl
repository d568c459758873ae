# Functional ECO on the routed lane

source [file join [file dirname [file dirname [file normalize [info script]]]] flow kit.tcl]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
source $::env(PATCH)

# Load the routed base
set ::clock_tree_built 1
load_stage_corners final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Remember every cell and every net's pins
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# Collect the old logic in front of each changed register
# The walk stops at registers, macros, clock gates and ports.
proc fan_in {net} {
  set cells {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    dict set cells [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $cells
}
set old_cone {}
foreach entry $fix_registers {
  lassign $entry register pin kind net_name
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "register $register is not in the database"
  }
  set old_cone [dict merge $old_cone [fan_in [[$inst findITerm $pin] getNet]]]
}
puts "eco: [llength $fix_registers] registers change, [dict size $old_cone] cells in front of them"

# Find or make each net of the patch
proc patch_net {kind name} {
  global block
  set net [$block findNet $name]
  if {$kind eq "existing"} {
    if {$net eq "NULL"} {
      error "net $name is not in the database"
    }
  } elseif {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Add the new cells
# Each starts at the mean of the cells that it connects to, and is
# legalized below.
set added {}
foreach entry $fix_cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin kind net_name
    [$inst findITerm $pin] connect [patch_net $kind $net_name]
  }
  lappend added $inst
}

# Move each register's data input to its new cone
foreach entry $fix_registers {
  lassign $entry register pin kind net_name
  set iterm [[$block findInst $register] findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $kind $net_name]
}

# Remove the old cells that now drive nothing
# A cell goes when no output net has a load or a port, and the sweep runs
# until nothing more goes, because a removed cell frees its inputs.
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  dict for {name inst} $old_cone {
    if {[dict exists $removed $name]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      dict set removed $name 1
      set sweeping 1
    }
  }
}
puts "eco: [llength $added] cells added, [dict size $removed] removed: [dict keys $removed]"

# Place the new cells next to their neighbours
foreach inst $added {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} {
    error "[$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
global_connect

# Legalize only the new cells
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# Destroy the wires of each net whose pins changed
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rewired
}
puts "eco: $rewired nets to route"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1

# Fill the rows again, with every flavour as in the route stage
filler_placement [concat {*}[lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# Report timing on estimated wires for the changed cells
estimate_parasitics -global_routing
puts "eco: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Save under the route stage's name, which the final stage reads
write_db $eco_dir/8_route.odb
write_def $eco_dir/8_route.def
puts "eco: saved $eco_dir/8_route.odb"
