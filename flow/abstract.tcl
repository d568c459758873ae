# Partition abstract for one corner

source [file join [file dirname [info script]] kit.tcl]
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_place"}]
set view_dir $layout_dir
if {$stage eq "6_place"} {
  load_stage $stage
  estimate_parasitics -placement
} else {
  # Time the routed partition on its own extracted wires and built tree
  set ::clock_tree_built 1
  load_stage $stage
  set_propagated_clock [all_clocks]
  set view_dir $layout_dir/routed
  file mkdir $view_dir

  # Take sign-off's extraction when ABSTRACT_PARASITICS names the
  # parasitics folder of the partition's sign-off run. Sign-off's reads about
  # 14% less wire capacitance than the flow's, and views on the flow's wires
  # gave the top up to 7 ps more hold at the grid's inputs than flat timing
  # on sign-off's wires (run 23). The run must have judged this layout.
  if {[info exists ::env(ABSTRACT_PARASITICS)]} {
    set signoff_dir $::env(ABSTRACT_PARASITICS)
    exec python3 [file join [file dirname [file dirname [file normalize [info script]]]] eco base_match.py] \
      $layout_dir/final.def [file dirname $signoff_dir]/report.json
    file copy -force $signoff_dir/$corner.spef $view_dir/${level}_$corner.spef
  } else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $view_dir/${level}_$corner.spef
  }
  read_spef $view_dir/${level}_$corner.spef
  read_port_budgets
}

# Write the timing view of the one corner loaded. The SDC was read without
# its driving cells, which the model would fold into every arc.
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# Write the LEF once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
