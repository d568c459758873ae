# Constraint, macro and supply checks after global placement

source [file join [file dirname [info script]] kit.tcl]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_place"}]

# Count object queries in the SDC that find nothing, by wrapping each query
# command for the time that the stage and its constraints are read
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::unwrapped_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unwrapped_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
load_stage $stage
foreach command $queries {
  rename ::$command {}
  rename ::unwrapped_$command ::$command
}

set block [ord::get_db_block]
set passed 0
set failed 0

proc verdict {name faults} {
  global passed failed
  if {[llength $faults] == 0} {
    puts "PASS $name"
    incr passed
  } else {
    puts "FAIL $name"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    incr failed
  }
}

verdict sdc_matches [lmap query $unmatched {string cat "matches nothing: " $query}]

# Endpoints without a constraint, and registers without a clock
set faults {}
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
  lappend faults "the timer lists unconstrained endpoints or unclocked registers above"
}
verdict constrained $faults

# Macros: placed and fixed, inside the core, with M4 pins on the tracks, apart
set m4 [[$block getTech] findLayer M4]
set track_grid [$block findTrackGrid $m4]
lassign [$track_grid getGridPatternY 0] track_offset track_count track_pitch
proc on_m4 {iterm} {
  global m4
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $m4} {
        return 1
      }
    }
  }
  return 0
}

set faults {}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [on_m4 $iterm]} {
      set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      if {($y - $track_offset) % $track_pitch != 0} {
        lappend faults "$name has pin [[$iterm getMTerm] getName] off the M4 tracks at y [ord::dbu_to_microns $y]"
      }
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[catch {check_placement} message]} {
  lappend faults "placement is not legal: $message"
}
verdict macro_placement $faults

# Supplies: every supply pin on its net, and each net one connected grid
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "$net grid: $message"
  }
}
verdict supplies $faults

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
