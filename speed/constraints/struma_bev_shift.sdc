# Struma-BEV top, scan shift mode, speed revision

# Core clock
create_clock -name core_clk -period 10000 [get_ports clk]

# AXI4-Lite clock
# The tester drives axil_clk at the shift rate, in phase with clk, so lite_clk
# is a generated clock of core_clk that is not divided.
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 1 [get_ports axil_clk]

# Scan enable
# scan_en is held high for the whole shift, so every flip-flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Scan port budget
set scan_port_delay 500

source [file join [file dirname [info script]] struma_bev_common.sdc]
