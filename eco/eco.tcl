# Hold and transition ECO round

source [file join [file dirname [file dirname [file normalize [info script]]]] flow kit.tcl]
set eco_dir $::env(ECO_DIR)
set parasitics_dir $::env(PARASITICS_DIR)
file mkdir $eco_dir

# Load the routed base at both corners
set ::clock_tree_built 1
load_stage_corners final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the signed-off parasitics of each corner
foreach corner {SS FF} {
  set spef $parasitics_dir/$corner.spef
  if {![file exists $spef]} {
    error "no parasitics for $corner: $spef"
  }
  read_spef -corner $corner $spef
}
read_port_budgets

# Report the start
proc report_state {tag} {
  global eco_dir
  set report $eco_dir/eco_${tag}.rpt
  report_check_types -max_delay -scenes SS -format slack_only > $report
  report_check_types -min_delay -scenes FF -format slack_only >> $report
  report_check_types -min_delay -scenes SS -format slack_only >> $report
  report_tns >> $report
  report_tns -min >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "eco: $tag, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
  puts "eco: $tag, [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}
report_state before

# Find the clock network from the register clock pins up to the ports
set clock_nets {}
set pending {}
foreach pin [all_registers -clock_pins] {
  lappend pending [[sta::sta_to_db_pin $pin] getNet]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL" \
          && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend pending [$iterm getNet]
    }
  }
}

# Freeze the clock tree: its nets and the cells that drive them
set clock_cells {}
dict for {name net} $clock_nets {
  set_dont_touch [get_nets $name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] getMaster] ne "NULL"} {
    set inst [$driver getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set clock_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}
puts "eco: clock tree frozen, [dict size $clock_nets] nets and [dict size $clock_cells] cells"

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

# Let the top's hold repair use the delay cells, and keep the extra margin
# behind the grid's outputs, as its route stage does, over the ECO's 10 ps
if {$level eq "struma_bev"} {
  set hold_uncertainty 10
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow route_top_hold.tcl]
}

# Edit on the incremental global route
# Aim 5% under the slew limit and 6 ps over the hold target, because new
# nets have no parasitics until the final extraction, and this session
# with both corners loaded read the lane's worst hold 1.5 ps better than
# sign-off did.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports scan_en]
repair_hold_in_place 6
report_state edited

# Legalize only the new and the resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of each net whose pins changed or moved
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set touched [expr {![dict exists $start_nets [$net getName]] || [dict get $start_nets [$net getName]] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      set start [dict get $start_cells $name]
      if {[lindex $start 1] ne [[$iterm getInst] getLocation] || [lindex $start 2] ne [[$iterm getInst] getOrient] \
            || [lindex $start 0] ne [[[$iterm getInst] getMaster] getName]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: $rewired wires destroyed"

# Check that the clock tree stands as it was
set tree_faults 0
dict for {name start} $clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $start} {
    puts "eco: clock cell $name changed"
    incr tree_faults
  }
}
dict for {name net} $clock_nets {
  if {[dict get $start_nets $name] ne [net_pins $net]} {
    puts "eco: clock net $name changed its pins"
    incr tree_faults
  }
}
if {$tree_faults} {
  error "the ECO changed the clock tree in $tree_faults places"
}

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1

# Fill the rows again, with every flavour as in the route stage
filler_placement [concat {*}[lmap vt {L R SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# Save under the route stage's name, which the final stage reads
write_db $eco_dir/8_route.odb
write_def $eco_dir/8_route.def
puts "eco: saved $eco_dir/8_route.odb"
