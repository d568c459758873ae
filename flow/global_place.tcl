# Global placement

source [file join [file dirname [info script]] kit.tcl]
load_stage 3_scan_swap

set_routing_layers -signal $routing_layers -clock $routing_layers

global_placement -timing_driven -routability_driven -density 0.50 -skip_io

save_stage 4_global_place
