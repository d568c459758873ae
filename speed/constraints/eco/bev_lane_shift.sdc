# Lane partition, scan shift mode, speed ECO revision

source [file join [file dirname [info script]] .. bev_lane_shift.sdc]
source [file join [file dirname [info script]] .. .. .. eco aging.sdc]
