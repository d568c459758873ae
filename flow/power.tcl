# Taps and power grid

source [file join [file dirname [info script]] kit.tcl]
set flow_dir [file dirname [file normalize [info script]]]
load_stage 1_floorplan

# Insert taps and end caps, keeping rows clear of every macro by the halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "struma_bev"} {
  source $flow_dir/power_top.tcl
} else {
  source $flow_dir/power_partition.tcl
}

pdngen -failed_via_report $layout_dir/failed_vias.rpt
if {$level ne "struma_bev"} {
  split_supply_pins
}

save_stage 2_power
