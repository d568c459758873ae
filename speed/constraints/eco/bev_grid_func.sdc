# Grid partition, functional mode, speed ECO revision

source [file join [file dirname [info script]] .. bev_grid_func.sdc]
source [file join [file dirname [info script]] .. .. .. eco aging.sdc]
