# Scan stitching by location

source [file join [file dirname [info script]] kit.tcl]
load_stage 4_global_place

set block [ord::get_db_block]
set chains_per_domain [expr {$level eq "struma_bev" ? {clk 3 axil_clk 1} : {clk 4}}]

# Follow a clock pin back through buffers, inverters and clock gates to the
# port that drives it
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Collect the scan flops of each clock domain
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chains_per_domain $root]} {
    error "[$inst getName] is clocked from '$root', which has no chains"
  }
  dict lappend domain_flops $root $inst
}

# Find the cell that drives a net, if any
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tell whether a net is held constant by a tie cell, through any buffers that
# placement put behind it
proc tied_off {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return 1
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Remove the tie cell and buffers left driving nothing
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] > 1} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Take as chain ports the scan_in bits that drive nothing yet and the
# scan_out bits that are tied off, in order
set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[regexp {^scan_in\[(\d+)\]$} $name -> bit]} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free_inputs [list $bit $bterm]
    }
  } elseif {[regexp {^scan_out\[(\d+)\]$} $name -> bit]} {
    if {$net eq "NULL" || [tied_off $net]} {
      lappend free_outputs [list $bit $bterm]
    }
  }
}
set free_inputs [lmap pair [lsort -integer -index 0 $free_inputs] {lindex $pair 1}]
set free_outputs [lmap pair [lsort -integer -index 0 $free_outputs] {lindex $pair 1}]
set chain_count [tcl::mathop::+ {*}[dict values $chains_per_domain]]
if {[llength $free_inputs] != $chain_count || [llength $free_outputs] != $chain_count} {
  error "need $chain_count free scan_in and scan_out bits, found [llength $free_inputs] and [llength $free_outputs]"
}

proc net_of {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Order flops from a start point, each time to the nearest one left. Flops
# are binned in 10 um squares, and the search widens ring by ring.
# SCAN_CLOCK_PENALTY (um) counts a step to a flop on another clock net as that
# much longer, so that a chain stays on one clock gate's registers where it
# can. A step between two gates' leaves is a hold path with their skew and
# no logic, and release 1.4's top has 3,591 buffer registers behind seven
# gates, interleaved bit by bit.
set bin 10.0
set clock_penalty [expr {[info exists ::env(SCAN_CLOCK_PENALTY)] ? $::env(SCAN_CLOCK_PENALTY) : 0}]
proc nearest_order {flops start} {
  global bin clock_penalty
  set bins [dict create]
  foreach inst $flops {
    lassign [location $inst] x y
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    dict lappend bins "[expr {int($x / $bin)}],[expr {int($y / $bin)}]" [list $inst $x $y $clock_net]
  }
  set ordered {}
  lassign $start here_x here_y
  set here_clock ""
  set left [llength $flops]
  while {$left > 0} {
    set best ""
    set best_distance 1e30
    set center_x [expr {int($here_x / $bin)}]
    set center_y [expr {int($here_y / $bin)}]
    for {set ring 0} {$ring < 1000} {incr ring} {
      for {set bx [expr {$center_x - $ring}]} {$bx <= $center_x + $ring} {incr bx} {
        for {set by [expr {$center_y - $ring}]} {$by <= $center_y + $ring} {incr by} {
          if {max(abs($bx - $center_x), abs($by - $center_y)) != $ring || ![dict exists $bins "$bx,$by"]} {
            continue
          }
          foreach entry [dict get $bins "$bx,$by"] {
            lassign $entry inst x y clock_net
            set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
            if {$clock_penalty > 0 && $here_clock ne "" && $clock_net ne $here_clock} {
              set distance [expr {$distance + $clock_penalty}]
            }
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list "$bx,$by" $entry]
            }
          }
        }
      }
      # Stop one ring past the first find, which holds every nearer flop
      if {$best ne "" && $ring * $bin > $best_distance + $bin} {
        break
      }
    }
    lassign $best key entry
    set remaining [lsearch -all -inline -not -exact [dict get $bins $key] $entry]
    if {[llength $remaining]} {
      dict set bins $key $remaining
    } else {
      dict unset bins $key
    }
    lassign $entry inst here_x here_y here_clock
    lappend ordered $inst
    incr left -1
  }
  return $ordered
}

# Cut each domain into vertical slices of equal flop count, one slice a
# chain, and order each slice from its scan_in port
set chain 0
set report [open $layout_dir/scan_chains.rpt w]
dict for {domain count} $chains_per_domain {
  if {![dict exists $domain_flops $domain]} {
    error "no scan flops on $domain"
  }
  set by_x {}
  foreach inst [dict get $domain_flops $domain] {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set flops [lmap item [lsort -real -index 0 $by_x] {lindex $item 1}]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set scan_in [lindex $free_inputs $chain]
    set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
    set start [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
    set ordered [nearest_order [lrange $flops $first $last] $start]

    # Hook up scan_in, each flop's QN to the next SI, and the last QN to scan_out
    set scan_out [lindex $free_outputs $chain]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $previous
    }
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
    }
    # Drop the tie cell that held scan_out low
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      remove_dangling $old_net
    }
    $scan_out connect $previous
    puts $report "chain $chain [$scan_in getName] [$scan_out getName] $domain [llength $ordered]"
    puts "scan chain $chain: [$scan_in getName] to [$scan_out getName] on $domain, [llength $ordered] flops"
    incr chain
  }
}
close $report

save_stage 5_scan_stitch
