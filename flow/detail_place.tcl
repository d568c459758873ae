# Design repair, detailed placement and timing at placement

source [file join [file dirname [info script]] kit.tcl]
load_stage 5_scan_stitch

# Buffer high fanout nets, scan_en among them, size for setup and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_place

# Report setup at the slow corner with ideal clocks, since no tree is built yet
estimate_parasitics -placement
set report $layout_dir/6_place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "timing at placement: [exec head -2 $report]"
