# Struma-BEV top, functional mode, speed revision

# Core clock
create_clock -name core_clk -period 833 [get_ports clk]

# AXI4-Lite clock
# The NPU divides clk by two to make axil_clk, so lite_clk is a generated
# clock of core_clk and paths between the two domains are timed as synchronous.
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]

# Scan enable
# scan_en is held low in functional operation. The shift paths are timed in
# the shift mode, where it is held high.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] struma_bev_common.sdc]
