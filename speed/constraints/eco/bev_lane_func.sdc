# Lane partition, functional mode, speed ECO revision

source [file join [file dirname [info script]] .. bev_lane_func.sdc]
source [file join [file dirname [info script]] .. .. .. eco aging.sdc]
