# Partition abstract for one corner

source [file join [file dirname [info script]] kit.tcl]
load_stage 6_place
estimate_parasitics -placement

# Write the timing view of the one corner loaded. The SDC was read without
# its driving cells, which the model would fold into every arc.
write_timing_model -library_name ${level}_$corner -cell_name $level $layout_dir/${level}_$corner.lib

# Write the LEF once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/$level.lef
}
