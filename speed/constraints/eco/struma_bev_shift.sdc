# Struma-BEV top, scan shift mode, speed ECO revision

source [file join [file dirname [info script]] .. struma_bev_shift.sdc]
source [file join [file dirname [info script]] .. .. .. eco aging.sdc]
