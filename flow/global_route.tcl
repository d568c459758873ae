# Global route and congestion

source [file join [file dirname [info script]] kit.tcl]
load_stage 6_place

set_routing_layers -signal $routing_layers -clock $routing_layers
global_route -congestion_iterations 30 -congestion_report_file $layout_dir/7_congestion.rpt -verbose
save_stage 7_global_route
