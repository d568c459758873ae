# Struma-BEV top, functional mode, speed ECO revision

source [file join [file dirname [info script]] .. struma_bev_func.sdc]
source [file join [file dirname [info script]] .. .. .. eco aging.sdc]
