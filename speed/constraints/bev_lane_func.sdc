# Lane partition, functional mode, speed revision

# Core clock
create_clock -name core_clk -period 833 [get_ports clk]

# Scan enable
# scan_en is held low in functional operation. The shift paths are timed in
# the shift mode, where it is held high.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bev_lane_common.sdc]
