# Grid partition, scan shift mode, speed revision

# Core clock
create_clock -name core_clk -period 10000 [get_ports clk]

# Scan enable
# scan_en is held high for the whole shift, so every flip-flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bev_grid_common.sdc]
