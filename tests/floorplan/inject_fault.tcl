# Fault injection for the placement checks

source [file join $::env(FLOW_DIR) kit.tcl]
load_stage 6_place
set block [ord::get_db_block]
set fault $::env(FAULT)

# Move the first macro onto its neighbour
if {$fault eq "macro"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] [expr {$y + [ord::microns_to_dbu 0.010]}]
      $inst setPlacementStatus FIRM
      puts "moved [$inst getName] 5 um east and 10 nm north"
      break
    }
  }
}

# Take one flop off VDD
if {$fault eq "supply"} {
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      [$inst findITerm VDD] disconnect
      puts "disconnected [$inst getName]/VDD"
      break
    }
  }
}

# Drop the rows of the northern half, which halves the core
if {$fault eq "utilization"} {
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] > $middle} {
      odb::dbRow_destroy $row
    }
  }
  puts "dropped the northern rows"
}

# Put a flop against the side of the first macro
if {$fault eq "keep_outs"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro [$inst getBBox]
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {[$macro xMax] + [ord::microns_to_dbu 0.5]}] [$macro yMin]
      puts "moved [$inst getName] next to the macro"
      break
    }
  }
}

# Move one pin to another edge, or onto M7
proc move_pin {name edge layer_name} {
  global block
  set bterm [$block findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set shape [lindex [$pin getBoxes] 0]
  set width [expr {[$shape xMax] - [$shape xMin]}]
  set height [expr {[$shape yMax] - [$shape yMin]}]
  set layer [expr {$layer_name eq "" ? [$shape getTechLayer] : [[$block getTech] findLayer $layer_name]}]
  set die [$block getDieArea]
  if {$edge eq "west"} {
    set x [$die xMin]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
  } else {
    set x [$shape xMin]
    set y [$shape yMin]
  }
  odb::dbBox_destroy $shape
  odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  puts "moved pin $name"
}
if {$fault eq "pin_sides"} {
  move_pin drain_valid west ""
}
if {$fault eq "routing_layers"} {
  move_pin drain_valid same M7
}

# Feed the scan input of one flop from scan_en
if {$fault eq "scan_chains"} {
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $scan_enable
      puts "fed [$inst getName]/SI from scan_en"
      break
    }
  }
}

write_db $::env(FAULT_DIR)/6_place.odb
write_def $::env(FAULT_DIR)/6_place.def
