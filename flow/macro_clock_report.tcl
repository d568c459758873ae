# Macro clock pin report

source [file join [file dirname [info script]] kit.tcl]
set stage [expr {[info exists ::env(MACRO_CLOCK_STAGE)] ? $::env(MACRO_CLOCK_STAGE) : "7_cts"}]
set report_file [expr {[info exists ::env(MACRO_CLOCK_REPORT)] ? $::env(MACRO_CLOCK_REPORT) \
  : "$layout_dir/reports/macro_clock_${stage}_$corner.rpt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc say {line} {
  puts $::report $line
  puts $line
}

proc finish {verdict reason} {
  say "macro clock report: $verdict, $reason"
  close $::report
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Load the stage behind its tree
set ::clock_tree_built 1
if {![file exists $layout_dir/$stage.odb]} {
  finish FAIL "no database $layout_dir/$stage.odb"
}
load_stage $stage
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Limits
# The macro pins are held to 100 ps at SS and 60 ps at TT, sign-off's clock
# slew on ASAP7. FF has no limit of its own, so the 100 ps that the
# constraints set on every clock path stands there, and at the gate outputs.
set clock_path_limit 100.0
set pin_limit [dict get {SS 100.0 TT 60.0 FF 100.0} $corner]
if {[info exists ::env(MACRO_CLOCK_SLEW_LIMIT)]} {
  set pin_limit $::env(MACRO_CLOCK_SLEW_LIMIT)
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc name_of {inst} {
  return "[plain_name $inst] ([master_of $inst])"
}

# Walk up from a macro clock pin through buffers to its clock gate
proc clock_path_of {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [master_of $cell]
    if {[string match ICG* $master]} {
      return [list $cells $cell]
    }
    if {![string match BUF* $master]} break
    lappend cells $cell
    set net [[$cell findITerm A] getNet]
  }
  return [list $cells ""]
}

# Find every macro clock pin
set clock_pins {}
foreach inst [$block getInsts] {
  if {[master_of $inst] ni $macro_names} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend clock_pins [list [get_full_name [timing_pin $iterm]] $iterm]
    }
  }
}
set clock_pins [lsort -index 0 $clock_pins]
if {![llength $clock_pins]} {
  finish FAIL "no macro clock pin in $level"
}

# Apply a fault for the check's own test
# MACRO_CLOCK_FAULT=buffer joins the first pin to its gate and removes its
# buffer, and MACRO_CLOCK_FAULT=clock takes that pin's gate off the clock.
# The edit stays in this session, the database file is not written.
if {[info exists ::env(MACRO_CLOCK_FAULT)]} {
  lassign [lindex $clock_pins 0] name iterm
  lassign [clock_path_of $iterm] buffers gate
  if {![llength $buffers] || $gate eq ""} {
    finish FAIL "no gate and buffer at $name for the fault"
  }
  switch $::env(MACRO_CLOCK_FAULT) {
    buffer {
      set buffer [lindex $buffers 0]
      set upper [[$buffer findITerm A] getNet]
      set lower [$iterm getNet]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $lower
      $iterm connect $upper
      say "fault: $name joined to [$upper getName], its buffer removed"
    }
    clock {
      [$gate findITerm CLK] disconnect
      say "fault: gate [plain_name $gate] of $name taken off the clock"
    }
    default {
      finish FAIL "unknown fault $::env(MACRO_CLOCK_FAULT)"
    }
  }
}

# Time on placement estimates, or on extracted wires once routed
# MACRO_CLOCK_PARASITICS names a folder of CORNER.spef files, such as
# sign-off's, in place of the flow's own extraction.
if {$stage eq "final"} {
  set spef $layout_dir/final.spef
  if {[info exists ::env(MACRO_CLOCK_PARASITICS)]} {
    set spef $::env(MACRO_CLOCK_PARASITICS)/$corner.spef
  }
  if {![file exists $spef]} {
    finish FAIL "no parasitics $spef"
  }
  read_spef $spef

  # Keep the drivers that the file leaves bare, since a file of another
  # database reads without an error
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set bare {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string match " *" $line]} {
      dict set bare [string trim $line] 1
    }
  }
  set wires "extracted wires ($spef, [dict size $bare] drivers left bare)"
} else {
  set bare {}
  estimate_parasitics -placement
  set wires "placement estimates"
}

# Sort the masters into registers, logic and the rest
set kinds {}
proc kind_of {inst} {
  set master [master_of $inst]
  if {![dict exists $::kinds $master]} {
    set kind logic
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} break
    }
    set cell [get_property [timing_pin $iterm] instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate] || [[$inst getMaster] isBlock]} {
      set kind other
    } elseif {[get_property $cell is_sequential]} {
      set kind register
    }
    dict set ::kinds $master $kind
  }
  return [dict get $::kinds $master]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  return $net
}

# Registers that launch into the given macro pins (up) or capture from them
# (down) through logic alone
proc registers_beside {iterms} {
  set found {up {} down {}}
  set seen {}
  set pending {}
  foreach iterm $iterms {
    set net [signal_net $iterm]
    if {$net ne ""} {
      lappend pending [list [expr {[$iterm isOutputSignal] ? "down" : "up"}] $net]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item way net
    if {[dict exists $seen $way/[$net getName]]} continue
    dict set seen $way/[$net getName] 1
    if {$way eq "up"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set cells [list [$driver getInst]]
    } else {
      set cells {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend cells [$load getInst]
        }
      }
    }
    foreach cell $cells {
      switch [kind_of $cell] {
        register {
          dict set found $way [$cell getName] $cell
        }
        logic {
          foreach pin [$cell getITerms] {
            set next [signal_net $pin]
            if {$next eq ""} continue
            if {$way eq "up" && [$pin isInputSignal] || $way eq "down" && [$pin isOutputSignal]} {
              lappend pending [list $way $next]
            }
          }
        }
      }
    }
  }
  return $found
}

# Give the midpoint of early and late rising arrival, or nothing
proc arrival_at {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
    return ""
  }
  if {![llength [get_property $pin clocks]]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_pin_of {register} {
  foreach iterm [$register getITerms] {
    if {[$iterm isInputSignal] && [signal_net $iterm] ne ""} {
      set pin [timing_pin $iterm]
      if {[get_property $pin is_register_clock]} {
        return $pin
      }
    }
  }
  return ""
}

proc ps {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Measure each macro clock pin
say "macro clock pins of $level, stage $stage, corner $corner, $wires"
say "arrival: midpoint of early and late rising clock arrival, derates included"
say "registers beside a pin: those that launch into the macro pins it times, or capture from them, through logic alone"
say ""
set failures {}
set rows {}
set worst_slew 0.0
set worst_pin -
set gate_users {}
set buffer_users {}
foreach entry $clock_pins {
  lassign $entry name iterm
  lassign [clock_path_of $iterm] buffers gate
  set pin [timing_pin $iterm]

  set gate_name -
  set gate_slew ""
  set gate_arrival ""
  if {$gate eq ""} {
    lappend failures "$name has no clock gate"
  } else {
    set gate_name [name_of $gate]
    set gate_slew [get_property [timing_pin [$gate findITerm GCLK]] slew_max]
    set gate_arrival [arrival_at [timing_pin [$gate findITerm CLK]]]
    dict lappend gate_users [plain_name $gate] $name
    if {$gate_slew > $clock_path_limit} {
      lappend failures [format "%s gate output at %.1f ps over %.0f ps" $name $gate_slew $clock_path_limit]
    }
  }
  set buffer_name -
  if {![llength $buffers]} {
    lappend failures "$name has no clock buffer"
  } else {
    set buffer [lindex $buffers 0]
    set buffer_name [name_of $buffer]
    dict lappend buffer_users [plain_name $buffer] $name
    if {$gate ne "" && [llength $buffers] > 1} {
      append buffer_name ", [expr {[llength $buffers] - 1}] more up to the gate"
    }
  }

  foreach cell [concat $buffers $gate] {
    set driver [get_full_name [timing_pin [$cell findITerm [expr {$cell eq $gate ? "GCLK" : "Y"}]]]]
    if {[dict exists $bare $driver]} {
      lappend failures "$name has no parasitics at $driver"
    }
  }
  set pin_slew [get_property $pin slew_max]
  if {$pin_slew > $worst_slew} {
    set worst_slew $pin_slew
    set worst_pin $name
  }
  if {$pin_slew > $pin_limit} {
    lappend failures [format "%s at %.1f ps over %.0f ps" $name $pin_slew $pin_limit]
  }
  set arrival [arrival_at $pin]
  if {$arrival eq ""} {
    lappend failures "$name has no clock arrival"
  }

  # Take the macro pins that this clock pin times
  set macro [$iterm getInst]
  set related {}
  foreach edge [get_timing_edges -from $pin] {
    set related_name [get_name [get_property $edge to_pin]]
    set related_iterm [$macro findITerm $related_name]
    if {$related_iterm eq "NULL"} {
      lappend failures "$name times $related_name, which the database lacks"
      continue
    }
    lappend related $related_iterm
  }
  set found [registers_beside $related]
  set arrivals {}
  set sides {}
  foreach way {up down} {
    set values {}
    dict for {register_name register} [dict get $found $way] {
      set clock_pin [clock_pin_of $register]
      if {$clock_pin eq ""} continue
      set value [arrival_at $clock_pin]
      if {$value eq ""} continue
      lappend values $value
      dict set arrivals $register_name $value
    }
    set side_mean [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : ""}]
    lappend sides "[llength $values] [dict get {up launch down capture} $way] at [ps $side_mean] ps"
  }
  set arrivals [dict values $arrivals]
  set least ""
  set mean ""
  set most ""
  set difference ""
  if {![llength $arrivals]} {
    lappend failures "$name has no clocked register beside it"
  } else {
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    if {$arrival ne ""} {
      set difference [expr {$arrival - $mean}]
    }
  }

  say $name
  say "  gate    $gate_name, clock arrival [ps $gate_arrival] ps, output slew [ps $gate_slew] ps"
  say "  buffer  $buffer_name"
  say "  pin     slew [ps $pin_slew] ps, arrival [ps $arrival] ps"
  say "  beside  [llength $arrivals] registers, arrival [ps $least] / [ps $mean] / [ps $most] ps, pin - mean [ps $difference] ps"
  say "          [join $sides {, }] (mean)"
  lappend rows [list $name [ps $gate_slew] [ps $pin_slew] [ps $arrival] [llength $arrivals] [ps $least] [ps $mean] [ps $most] [ps $difference]]
}

# Each pin must have a gate and a buffer of its own
foreach users [list $gate_users $buffer_users] what {gate buffer} {
  dict for {cell names} $users {
    if {[llength $names] > 1} {
      lappend failures "$what $cell drives [join $names { and }]"
    }
  }
}

# Summary
say ""
set format "%-58s %7s %7s %8s %6s %7s %7s %7s %7s"
say [format $format pin "gate" "pin" arrival regs min mean max diff]
say [format $format "" "slew" "slew" "" "" "" "" "" ""]
foreach row $rows {
  say [format $format {*}$row]
}
say ""
foreach failure $failures {
  say "FAIL: $failure"
}
set summary [format "%d pins at %s, worst pin slew %.1f ps at %s against %.0f ps" \
  [llength $rows] $corner $worst_slew $worst_pin $pin_limit]
if {[llength $failures]} {
  finish FAIL "[llength $failures] failures, $summary"
}
finish PASS $summary
