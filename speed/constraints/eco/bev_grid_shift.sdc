# Grid partition, scan shift mode, speed ECO revision

source [file join [file dirname [info script]] .. bev_grid_shift.sdc]
source [file join [file dirname [info script]] .. .. .. eco aging.sdc]
