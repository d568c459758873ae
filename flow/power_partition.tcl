# Partition power grid

# Draw rails and straps, with the M6 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop the M5 straps onto the macros' M4 supply rails
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

# Publish each M6 supply stripe as pin segments, one around each of the
# partition's own M5 straps of the net, cut midway between them. The metal is
# the same: the segments only say where the partition takes its current from
# the stripe, at its M5-to-M6 vias every 5.4 um. An analysis that draws a
# hardened block's current at the midpoints of its pin shapes then draws it
# along the stripe, as the block does, rather than at the stripe's middle.
# The top's M7 straps cross each segment well clear of its ends.
proc split_supply_pins {} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
      error "split_supply_pins: no net or pin $name"
    }

    # Centres of the net's M5 straps
    set centres {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    set centres [lsort -integer -unique $centres]
    if {[llength $centres] < 2} {
      error "split_supply_pins: $name has [llength $centres] M5 straps"
    }
    set cuts {}
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      lappend cuts [expr {($left + $right) / 2}]
    }

    # Replace each M6 pin box by its segments
    set stripes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m6} {
          error "split_supply_pins: $name has a pin box on [[$box getTechLayer] getName]"
        }
        lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    set count 0
    foreach stripe $stripes {
      lassign $stripe x0 y0 x1 y1
      set left $x0
      foreach cut [concat $cuts [list $x1]] {
        if {$cut <= $left} {
          continue
        }
        set right [expr {min($cut, $x1)}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m6 $left $y0 $right $y1
        $bpin setPlacementStatus FIRM
        incr count
        set left $right
        if {$left >= $x1} {
          break
        }
      }
    }
    puts "split_supply_pins: $name: [llength $stripes] stripes in $count pin segments"
  }
}
