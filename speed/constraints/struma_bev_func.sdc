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

# Scan port budget
# The tester drives scan_in and samples scan_out only while scan_en is high,
# so in this mode the ports carry no data and keep a nominal 100 ps outside.
# The shift mode keeps their 500 ps. At 833 ps, 500 ps would leave too little
# for the wire from the northern lanes to the scan pins on the south edge.
set scan_port_delay 100

source [file join [file dirname [info script]] struma_bev_common.sdc]
