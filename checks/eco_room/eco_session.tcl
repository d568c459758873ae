# ECO room session, one level in one mode at one corner

set corner $::env(ECO_CORNER)
set limit_slew $::env(ECO_SLEW_LIMIT)
set limit_hold $::env(ECO_HOLD_MARGIN)
set result [open $::env(ECO_RESULT) w]

proc record {args} {
  global result
  puts $result [join $args " "]
  flush $result
}

proc stop {message} {
  record error $message
  puts "eco_session: $message"
  exit 1
}

proc progress {message} {
  puts "eco_session: [clock format [clock seconds] -format %H:%M:%S] $message"
}

# Read the kit's cells at this corner
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    if {[llength $files] == 0} {
      stop "missing input: Liberty for $group $vt $corner"
    }
    read_liberty [lindex [lsort $files] end]
  }
}
set macro_names {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
foreach macro $macro_names {
  read_liberty $nldm/$macro.lib
}

# Read the partitions' views, for the top
set views $::env(ECO_VIEWS)
foreach view $views {
  if {![file exists $view]} {
    stop "missing input: $view"
  }
  read_liberty $view
}
set view_names [lmap view [get_libs *] {get_name $view}]
progress "read Liberty for $corner"

# Link the level
set netlist $::env(ECO_NETLIST)
if {![file exists $netlist]} {
  stop "missing input: $netlist"
}
read_verilog $netlist
if {![link_design $::env(ECO_LEVEL)]} {
  stop "$::env(ECO_LEVEL) did not link"
}

# Count the level's own instances
# Taps, fill and decap are left out, and so are macros and partitions, which
# the ECO can't change.
set instances 0
set fixed 0
set unmodelled {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  set lib_cell [$cell liberty_cell]
  if {$lib_cell eq ""} {
    lappend unmodelled "[get_full_name $cell] ($master)"
  } elseif {$master in $macro_names || [get_property $cell is_macro]} {
    incr fixed
  } else {
    incr instances
  }
}
if {[llength $unmodelled] > 0} {
  stop "[llength $unmodelled] cells have no timing model, for example [lindex $unmodelled 0]"
}
if {$instances == 0} {
  stop "no standard cell in $netlist"
}
record instances $instances
record fixed $fixed
progress "$instances standard cells, $fixed macros and partitions"

# Read parasitics and constraints
# The level's parasitics are read again after the constraints, because the
# SDC's port loads are timed wrongly until then.
set spef $::env(ECO_SPEF)
if {![file exists $spef]} {
  stop "missing input: $spef"
}
read_spef $spef
set ::clock_tree_built 1
set sdc $::env(ECO_SDC)
if {![file exists $sdc]} {
  stop "missing input: $sdc"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Release the clock gates held open by scan_en
# The timer passes no rising edge through an ICG whose SE is held at 1, so SE
# is held at 0 instead, which leaves the clock arcs as they are.
set released 0
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set pin [get_pins [get_full_name $cell]/SE]
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    set_case_analysis 0 $pin
    incr released
  }
}
read_spef $spef
progress "read [file tail $spef] and [file tail $sdc], $released clock gates released from SE at 1"

# Check that the parasitics reach every loaded net
set annotation $::env(ECO_RESULT).annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  stop "unparsed parasitic annotation report $annotation"
}
set loaded 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially} $name]} {
    break
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
}
if {$loaded > 0} {
  stop "$loaded loaded drivers have no parasitics, see $annotation"
}

# Fail on registers that no clock edge reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    incr unclocked
  }
}
if {$unclocked > 0} {
  stop "$unclocked register clock pins get no clock edge"
}

# Worst slack
foreach {check delay} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  if {![string is double -strict $worst]} {
    stop "unparsed worst $check slack: $worst"
  }
  record $check $worst
}
progress "timed setup and hold"

# Endpoints within the hold margin
set near 0
foreach end [find_timing_paths -path_delay min -slack_max $limit_hold -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} {
    stop "unparsed hold slack: $slack"
  }
  record hold_endpoint [get_full_name [get_property $end endpoint]] $slack
  incr near
}
progress "$near endpoints within $limit_hold ps of hold"

# Slew at every pin, clock and signal apart
# A port is a clock where a clock is defined on it, since the timer's own
# test takes pins only.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set pins 0
set slow_nets {}
set slow_clocks 0
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  if {[get_property $pin direction] eq "internal"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || abs($slew) > 1e20} {
    continue
  }
  incr pins
  if {$slew <= $limit_slew} {
    continue
  }
  set name [get_full_name $pin]
  set is_port [llength [get_ports -quiet $name]]
  if {$is_port ? [dict exists $clock_ports $name] : [sta::is_clock $pin]} {
    record clock_pin $name $slew
    incr slow_clocks
    continue
  }
  set net [expr {$is_port ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "" || $net eq "NULL"} {
    set net [get_nets -quiet $name]
  }

  # Skip an output left unconnected, such as an adder's unused carry, which
  # drives no net for the ECO to repair
  if {($net eq "" || $net eq "NULL") && !$is_port && [get_property $pin direction] eq "output"} {
    continue
  }
  if {$net eq "" || $net eq "NULL"} {
    stop "no net at $name"
  }
  set net_name [get_full_name $net]
  if {![dict exists $slow_nets $net_name] || [dict get $slow_nets $net_name] < $slew} {
    dict set slow_nets $net_name $slew
  }
}
if {$pins == 0} {
  stop "no slew at any pin"
}
dict for {net_name slew} $slow_nets {
  record slow_net $net_name $slew
}
progress "$pins pins with a slew, [dict size $slow_nets] signal nets and $slow_clocks clock pins over $limit_slew ps"

record done
