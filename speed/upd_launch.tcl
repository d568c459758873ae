# Earliest launch at the grid's update ports, flat

set out [open $::env(UPD_RESULT) w]
set grid ""
foreach {instance partition} $::env(FLAT_INSTANCES) {
  if {$partition eq "bev_grid"} {
    set grid $instance
  }
}
if {$grid eq ""} {
  puts $out "error no bev_grid instance"
  close $out
  exit 1
}

# Take the mean clock arrival over the grid's own registers, as its
# constraints' port reference does
set clock [lindex [get_clocks core_clk] 0]
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string first "$grid/" $name] != 0} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_names} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || abs($early) > 1e20} {
    puts $out "error no clock arrival at $name"
    close $out
    exit 1
  }
  set sum [expr {$sum + ($early + $late) / 2.0}]
  incr count
}
set mean [expr {$sum / $count}]
puts $out "reference $count [format %.3f $mean]"

# Measure the earliest data arrival at the first cells behind each port
set ports 0
foreach port_pin [get_pins $grid/upd_* -filter "direction == input"] {
  set earliest 1e30
  foreach load [get_fanout -from $port_pin -flat -pin_levels 1] {
    if {[get_property $load direction] ne "input"} {
      continue
    }
    if {[string first "$grid/" [get_full_name $load]] != 0} {
      continue
    }
    foreach property {arrival_min_rise arrival_min_fall} {
      set arrival [get_property $load $property]
      if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        set earliest [expr {min($earliest, $arrival)}]
      }
    }
  }
  if {$earliest > 1e20} {
    puts $out "error no arrival behind [get_full_name $port_pin]"
    close $out
    exit 1
  }
  puts $out "port [get_full_name $port_pin] [format %.3f [expr {$earliest - $mean}]]"
  incr ports
}

# Write the earliest path into the grid for the record
report_checks -path_delay min -through [get_pins $grid/upd_* -filter "direction == input"] -format full_clock_expanded > $::env(UPD_RESULT).path.rpt
puts $out "done $ports"
close $out
