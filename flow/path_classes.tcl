# Paths at placement by class

source [file join [file dirname [info script]] kit.tcl]
load_stage 6_place
estimate_parasitics -placement

# Name the unit of a path's start or end: the instance's hierarchy without
# its register name and with generate indices folded, a port's bus, or a
# clock gate's enable
proc path_unit {pin} {
  if {[get_property $pin is_port]} {
    regsub {\[[0-9]+\]$} [get_full_name $pin] {} name
    return "port $name"
  }
  set instance [get_property $pin instance]
  set name [get_full_name $instance]
  set cell [get_property [get_property $instance liberty_cell] name]
  set parts [split $name .]
  if {[llength $parts] > 1} {
    set unit [join [lrange $parts 0 end-1] .]
  } elseif {[string first / $name] >= 0} {
    set unit [lindex [split $name /] 0]
  } elseif {[string first \$ $name] < 0} {
    set unit $name
  } else {
    set unit "level"
  }
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  if {[string match ICG* $cell]} {
    append unit " (gate enable)"
  }
  return $unit
}

# Collect the worst path of every endpoint below the slack limit, in ps
set slack_limit [expr {[info exists ::env(PATH_CLASS_SLACK)] ? $::env(PATH_CLASS_SLACK) : 0.0}]
set period [get_property [get_clocks core_clk] period]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_limit]
puts "path classes: [llength $paths] endpoints below $slack_limit ps at a core_clk period of $period ps"

set classes [dict create]
foreach path $paths {
  set key [list [path_unit [get_property $path startpoint]] [path_unit [get_property $path endpoint]]]
  set slack [get_property $path slack]
  if {[dict exists $classes $key]} {
    lassign [dict get $classes $key] count worst total
    dict set classes $key [list [expr {$count + 1}] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  } else {
    dict set classes $key [list 1 $slack $slack]
  }
}

# Write the classes, largest negative total first
set rows {}
dict for {key figures} $classes {
  lappend rows [concat $key $figures]
}
set rows [lsort -real -index 4 $rows]
set report $layout_dir/6_place_classes.rpt
set out [open $report w]
puts $out [format "%-44s %-44s %9s %10s %12s" start end endpoints "worst ps" "sum ps"]
set total_endpoints 0
set total_tns 0.0
set total_worst inf
foreach row $rows {
  lassign $row start end count worst total
  puts $out [format "%-44s %-44s %9d %10.1f %12.1f" $start $end $count $worst $total]
  incr total_endpoints $count
  set total_tns [expr {$total_tns + $total}]
  set total_worst [expr {min($total_worst, $worst)}]
}
puts $out [format "%-89s %9d %10s %12.1f" "all classes below $slack_limit ps" $total_endpoints [format %.1f $total_worst] $total_tns]

# List every clock gate's enable with its worst path, since the gate's leaf
# is clocked ahead of its registers once the tree is built
puts $out ""
puts $out [format "%-44s %-44s %10s" "gate enable" "start" "slack ps"]
set gates 0
foreach instance [get_cells -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $instance -filter "direction == input && name == ENA"]
  set gate_paths [find_timing_paths -path_delay max -to $pin]
  if {![llength $gate_paths]} {
    puts $out [format "%-44s %-44s %10s" [get_full_name $pin] "none" "untimed"]
    continue
  }
  set gate_path [lindex $gate_paths 0]
  puts $out [format "%-44s %-44s %10.1f" [get_full_name $pin] [path_unit [get_property $gate_path startpoint]] [get_property $gate_path slack]]
  incr gates
}
close $out
puts "path classes: $gates clock gate enables listed"
puts "path classes: [llength $rows] classes, $total_endpoints endpoints, TNS [format %.1f $total_tns] ps, in $report"
