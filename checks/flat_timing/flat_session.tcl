# Flat timing session, one mode at one corner

set corner $::env(FLAT_CORNER)
set result_file $::env(FLAT_RESULT)
set result [open $result_file w]

proc record {args} {
  global result
  puts $result [join $args " "]
  flush $result
}

proc stop {message} {
  record error $message
  puts "flat_session: $message"
  exit 1
}

proc progress {message} {
  puts "flat_session: [clock format [clock seconds] -format %H:%M:%S] $message"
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

# Read the macros' typical views, which stand in at every corner
set macro_names {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
foreach macro $macro_names {
  read_liberty $nldm/$macro.lib
}
progress "read Liberty for $corner"

# Link the levels
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file exists $netlist]} {
    stop "missing input: $netlist"
  }
  read_verilog $netlist
}
if {![link_design $::env(FLAT_TOP)]} {
  stop "$::env(FLAT_TOP) did not link"
}
progress "linked $::env(FLAT_TOP)"

# Fail on any cell left without a timing model, apart from taps and fill
set unmodelled {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[$cell liberty_cell] eq ""} {
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend unmodelled "[get_full_name $cell] ($master)"
    }
  }
}
if {[llength $unmodelled] > 0} {
  stop "[llength $unmodelled] cells have no timing model, for example [lindex $unmodelled 0]"
}

# Check that each partition instance holds its netlist
foreach {instance partition} $::env(FLAT_INSTANCES) {
  set cells [get_cells -quiet $instance]
  if {[llength $cells] != 1 || [get_property $cells ref_name] ne $partition} {
    stop "no instance $instance of $partition in $::env(FLAT_TOP)"
  }
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    stop "$instance ($partition) is empty"
  }
}

# Read parasitics, the partitions' first and the top's last
# The top's file holds both halves of every net across a partition pin, and
# the timer keeps only the last file's wire of such a net. The top's is read
# again after the SDC, whose loads on the top's ports are timed wrongly until
# the top's parasitics are read after them.
set parasitics $::env(FLAT_PARASITICS)
proc read_parasitics {instance file} {
  if {![file exists $file]} {
    stop "missing input: $file"
  }
  if {$instance eq "-"} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}
foreach {instance file} $parasitics {
  read_parasitics $instance $file
  progress "read parasitics of $instance from [file tail $file]"
}

# Take the port reference from the top's own registers
# Sign-off times the top with the partitions as Liberty views, so its mean
# clock arrival counts only the top's registers. Linked flat, the sign-off
# procedure that the SDC sources would average over the partitions' registers
# too. Each time a file is sourced, its at_mean_arrival is replaced with
# top_reference.
set partition_prefixes {}
foreach {instance partition} $::env(FLAT_INSTANCES) {
  lappend partition_prefixes "$instance/"
}

proc own_register {pin} {
  set name [get_full_name $pin]
  foreach prefix $::partition_prefixes {
    if {[string first $prefix $name] == 0} {
      return 0
    }
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $::macro_names} {
    return 0
  }
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 0
    }
  }
  return 1
}

# Release the clock gates held open by scan_en
# The timer passes no rising edge through an ICG whose SE is held at 1, which
# leaves every register behind it untimed in shift mode. Its SE pin is held at
# 0 instead: the clock arcs are the same, and ENA stays free. This is done
# before the port reference is taken too, so that those registers count.
set released 0
proc release_clock_gates {} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $cell]/SE]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_case_analysis 0 $pin
      incr ::released
    }
  }
}

proc top_reference {clock_name} {
  set clock [lindex [get_clocks $clock_name] 0]
  if {!$::clock_tree_built} {
    return [list -clock $clock_name]
  }
  set_propagated_clock [all_clocks]
  release_clock_gates
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]

  # Collect the midpoint of early and late arrival at each own register
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![own_register $pin]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
      stop "no clock arrival at [get_full_name $pin] for the port reference"
    }
    lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0 - $rise}] $pin]
  }
  if {[llength $arrivals] == 0} {
    stop "no register of the top's own on $clock_name for the port reference"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]

  # Pick the register nearest the mean, by name on a tie
  set ranked [lmap item $arrivals {list [expr {abs([lindex $item 1] - $mean)}] {*}$item}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name time pin
  record reference $clock_name [llength $arrivals] [format %.3f $mean] [format %.3f $time] $name
  progress "$clock_name reference [format %.1f $mean] ps over [llength $arrivals] own registers, at $name"
  return [list -clock $clock_name -reference_pin $pin]
}

rename source flat_source
proc source {args} {
  catch {uplevel 1 [list flat_source {*}$args]} result options
  if {[llength [info commands ::at_mean_arrival]] == 1} {
    proc ::at_mean_arrival {clock} {
      top_reference $clock
    }
  }
  return -options $options $result
}

# Read the constraints
set routed $::env(FLAT_ROUTED)
set ::clock_tree_built $routed
read_sdc $::env(FLAT_SDC)
progress "read $::env(FLAT_SDC)"

# Derate the typical-only macros
# Each partition's constraints derate its macros by 10% both ways, but only the
# top's constraints are read here, so the same derates are set again.
foreach macro $macro_names {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells] > 0} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# Release the clock gates held open by scan_en
release_clock_gates
progress "$released clock gates released from SE at 1"

if {$routed} {
  set_propagated_clock [all_clocks]
  foreach {instance file} $parasitics {
    if {$instance eq "-"} {
      read_parasitics $instance $file
    }
  }
}

# Fail on a loaded net that no parasitics reach
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    return -1
  }
  if {$net eq ""} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

if {$routed} {
  set annotation $::env(FLAT_RESULT).annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set handle [open $annotation]
  set lines [split [read $handle] "\n"]
  close $handle
  set unannotated {}
  set found 0
  set partial ""
  set partial_drivers 0
  set first_driver ""
  set first_load ""
  foreach line $lines {
    set name [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $name]} {
      incr found
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial]} {
      continue
    }
    if {$name eq ""} {
      continue
    }

    # Drivers stand at one space, a partly annotated driver's loads at two
    if {$partial eq ""} {
      if {[load_count $name] != 0} {
        lappend unannotated $name
      }
    } elseif {![string match "  *" $line]} {
      incr partial_drivers
      if {$partial_drivers == 1} {
        set first_driver $name
      }
    } elseif {$partial_drivers == 1 && $first_load eq ""} {
      set first_load $name
    }
  }
  if {$found != 1 || $partial eq "" || $partial_drivers != $partial} {
    stop "unparsed parasitic annotation report $annotation"
  }
  if {[llength $unannotated] > 0} {
    stop "[llength $unannotated] loaded drivers have no parasitics, for example [lindex $unannotated 0], see $annotation"
  }

  # A partly annotated driver misses the wire on one side of a partition pin
  if {$partial > 0} {
    stop "$partial partly annotated drivers, for example $first_driver without the wire to $first_load, see $annotation"
  }
  progress "every loaded driver has parasitics, on both sides of the partitions' pins"
}

# Setup and hold
proc worst {delay} {
  set value [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  if {![string is double -strict $value]} {
    stop "unparsed worst $delay slack: $value"
  }
  return $value
}
# Fail on registers that no clock edge reaches
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  stop "[llength $unclocked] register clock pins get no clock edge, for example [lindex $unclocked 0]"
}

record setup [worst max] [sta::endpoint_violation_count max]
record hold [worst min] [sta::endpoint_violation_count min]
progress "timed setup and hold"

# Transition against the constraints' limits, flat across the partitions' pins
report_check_types -max_slew -violators > $result_file.slew.rpt
record slew [sta::max_slew_violation_count]
progress "[sta::max_slew_violation_count] pins over their transition limit"

# Write the worst paths for the log
report_checks -path_delay max -group_path_count 5 -digits 3 > $result_file.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $result_file.hold.rpt

# Paths across the partitions' pins
# Every data pin of a partition counts. The clock pins are left out, because
# a path through them is a clock path.
proc level_of {name} {
  foreach prefix $::partition_prefixes {
    if {[string first $prefix $name] == 0} {
      return [string trimright $prefix /]
    }
  }
  return top
}

set boundary {}
foreach {instance partition} $::env(FLAT_INSTANCES) {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {![regexp {^clk$} [get_property $pin lib_pin_name]]} {
      lappend boundary $pin
    }
  }
}
if {[llength $boundary] == 0} {
  stop "no partition pin to time paths through"
}

proc crossing_paths {delay slack_limit count args} {
  set found {}
  foreach end [find_timing_paths -path_delay $delay -through $::boundary -slack_max $slack_limit \
                 -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      stop "unparsed crossing slack: $slack"
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    lappend found [list $slack $start $finish "[level_of $start]>[level_of $finish]"]
  }
  return $found
}

foreach {check delay} {setup max hold min} {
  set worst [crossing_paths $delay 1e30 1]
  if {[llength $worst] == 0} {
    stop "no $check path through the partitions' pins"
  }
  lassign [lindex $worst 0] slack start finish levels
  record crossing_worst $check [format %.3f $slack] $levels $start $finish
  set failing [crossing_paths $delay -0.001 5000]
  foreach path $failing {
    lassign $path slack start finish levels
    record crossing $check [format %.3f $slack] $levels $start $finish
  }
  progress "$check across partition pins: worst [format %.1f [lindex $worst 0 0]] ps, [llength $failing] failing endpoints"
}

# Paths across the partitions' pins from register to register
# Port paths count from the budgets' reference register, so the worst path
# between two registers is recorded apart from them.
foreach {check delay} {setup max hold min} {
  set worst [crossing_paths $delay 1e30 1 -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  if {[llength $worst] == 0} {
    stop "no $check path from register to register through the partitions' pins"
  }
  lassign [lindex $worst 0] slack start finish levels
  record crossing_register $check [format %.3f $slack] $levels $start $finish
  progress "$check across partition pins from register to register: worst [format %.1f $slack] ps"
}

# Paths between the two clocks
# The constraints time them with coinciding edges at the pins. The worst slack
# of each direction bounds how far the chip's tree may skew axil_clk against
# clk at the pins.
foreach {from to} {lite_clk core_clk core_clk lite_clk} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      stop "no $check path from $from to $to"
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      stop "unparsed $check slack from $from to $to: $slack"
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    record clock_pair $check $from $to [format %.3f $slack] $start $finish
    progress "$check from $from to $to: worst [format %.1f $slack] ps"
  }
}

if {$::env(FLAT_FIGURES) == 0} {
  record done
  exit 0
}

# Clocks and their periods
foreach clock [all_clocks] {
  record clock [get_name $clock] [get_property $clock period]
}

# Port registers of each level
proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc record_registers {group registers} {
  set count 0
  foreach cell $registers {
    set pin [clock_pin_of $cell]
    if {$pin eq "" || [get_property $cell ref_name] in $::macro_names} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
      stop "no clock arrival at [get_full_name $pin]"
    }
    record register $group [get_name [lindex $clocks 0]] [get_full_name $pin] $early $late
    incr count
  }
  return $count
}

set top_inputs [get_ports -quiet [lmap port [all_inputs -no_clocks] {
  if {[get_name $port] in {scan_en rst_n axil_rst_n}} continue
  set port
}]]
set count [record_registers top [get_fanout -from $top_inputs -endpoints_only -only_cells -flat]]
incr count [record_registers top [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
progress "$count port registers of the top"

foreach {instance partition} $::env(FLAT_INSTANCES) {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^(clk|scan_en|rst_n)} $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set count [record_registers $instance [get_fanout -from $inputs -endpoints_only -only_cells -flat]]
  incr count [record_registers $instance [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
  progress "$count port registers in $instance"
}

# Slew at every pin of the clock network
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [get_property $pin direction] eq "internal" || ![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || abs($slew) > 1e20} {
    stop "no slew at [get_full_name $pin]"
  }
  record clock_slew [get_full_name $pin] $slew
  incr pins
}
progress "$pins clock pins"

record done
