# Final database and timing on extracted wires

source [file join [file dirname [info script]] kit.tcl]
set ::clock_tree_built 1
load_stage_corners 8_route
set_propagated_clock [all_clocks]
set_max_transition 100 -clock_path [all_clocks]

# Write the files that sign-off reads before extraction, which drops the
# router's patches
check_placement -verbose
save_stage final
file copy -force $layout_dir/final.def $layout_dir/final_routed.def

# Time both corners on extracted parasitics
# The timer takes extracted wires only through a SPEF file. The kit has one
# set of rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $layout_dir/final.spef
}
read_port_budgets
set report $layout_dir/9_final_timing.rpt
report_check_types -max_delay -scenes SS -format slack_only > $report
report_check_types -min_delay -scenes FF -format slack_only >> $report
report_check_types -min_delay -scenes SS -format slack_only >> $report
report_tns >> $report
report_tns -min >> $report
report_clock_latency -scenes SS >> $report
report_clock_latency -scenes FF >> $report
report_clock_skew -scenes SS >> $report
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "timing on extracted wires:\n[exec head -20 $report]"

# Report the worst transition at every pin of the clock network, found by
# walking up from the register clock pins to the clock ports. The property
# is the worst over the loaded corners, which is the slow one.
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
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend pending [$iterm getNet]
    }
  }
}
set worst_slew 0.0
set worst_pin ""
dict for {name net} $clock_nets {
  foreach iterm [$net getITerms] {
    set pin [timing_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
set out [open $report a]
puts $out [format "clock network: %d nets, worst transition %.1f ps at %s" [dict size $clock_nets] $worst_slew $worst_pin]
close $out
puts [format "clock network: %d nets, worst transition %.1f ps at %s" [dict size $clock_nets] $worst_slew $worst_pin]
