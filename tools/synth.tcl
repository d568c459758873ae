# Synthesis of one level at the slow corner

# Read arguments: level, file list, SDC, output folder, black boxes
lassign $argv level file_list sdc out_dir black_boxes
set platform $::env(FLOW_HOME)/platforms/asap7

# Pin threads
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# Read libraries
# LVT is the base and SLVT is allowed. Macro views come last because the first
# library sets the units.
puts "synth: $level, reading libraries"
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set macros {}
switch $level {
  bev_lane { set macros {fakeram_256x128 fakeram_256x64} }
  bev_grid { set macros {fakeregfile_128x64} }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Bar cells
# Flops without a scan twin (DFFHQx4, DFFLQx4) stay out so that the layout can
# swap every flop for an SDFH cell. Scan flops come in at that swap, clock
# gates only where the RTL places them. The fractional drive strengths are
# barred as in the platform because of their pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Read sources
set sources {}
set file_handle [open $file_list]
foreach line [split [read $file_handle] "\n"] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $file_handle
set box_options {}
foreach box $black_boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $level {*}$box_options {*}$sources

# Keep registers for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read constraints
puts "synth: $level, reading $sdc"
read_sdc -read_dir /opt/signoff $sdc

# Keep clock gates
# Every gate sits in the clock_gate wrapper as u_icg. An always-enabled gate
# would be removed without dont_touch.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth: $level, [llength $gates] clock gates kept"

# Synthesize
puts "synth: $level, synthesizing"
synthesize -stages $out_dir/stages

# Write results
write_netlist $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_worst_slack -max > $out_dir/slack.rpt
report_check_types -max_slew -max_capacitance -violators > $out_dir/drv.rpt

# Count threshold flavours
set total 0
set slvt 0
set registers 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_hierarchical]} { continue }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  if {[regexp {^(DFF|SDF)} $master]} { incr registers }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set figures [open $out_dir/figures.txt w]
puts $figures "cells $total"
puts $figures "registers $registers"
puts $figures "slvt_cells $slvt"
puts $figures [format "slvt_pct %.1f" $share]
puts $figures "worst_slack_ps [worst_slack -max]"
close $figures
puts [format "synth: %s, %d cells, %d SLVT (%.1f%%), worst slack %s ps" $level $total $slvt $share [worst_slack -max]]
