# Struma-BEV top, settings for both modes, speed revision

# Clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks lite_clk]
set_clock_uncertainty -hold 5 [get_clocks {core_clk lite_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_transition 140 [current_design]

# Hold every clock pin to 100 ps, because the trees are frozen for the ECO
set_max_transition 100 -clock_path [all_clocks]

# Drivers and loads
# Set SDC_NO_DRIVERS when a timing view is written, because the timing
# model would otherwise fold the driving cell into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set lite_outside [at_mean_arrival lite_clk]

# Load stream
set load_inputs [get_ports {s_axis_load_tdata[*] s_axis_load_tvalid s_axis_load_tlast}]
set_input_delay {*}$core_outside -max 500 $load_inputs
set_input_delay {*}$core_outside -min 0 $load_inputs
set_output_delay {*}$core_outside -max 500 [get_ports s_axis_load_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_load_tready]

# Output stream
set bev_outputs [get_ports {m_axis_bev_tdata[*] m_axis_bev_tvalid m_axis_bev_tlast}]
set_output_delay {*}$core_outside -max 400 $bev_outputs
set_output_delay {*}$core_outside -min 0 $bev_outputs
set_input_delay {*}$core_outside -max 400 [get_ports m_axis_bev_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_bev_tready]

# AXI4-Lite
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$lite_outside -max 1000 $lite_inputs
set_input_delay {*}$lite_outside -min 0 $lite_inputs
set_output_delay {*}$lite_outside -max 1000 $lite_outputs
set_output_delay {*}$lite_outside -min 0 $lite_outputs

# Scan chains
# The tester launches and captures on clk. Chain 23 shifts on lite_clk, which
# runs in phase with clk while scan_en is high. scan_port_delay comes from the
# mode's own file.
set_input_delay {*}$core_outside -max $scan_port_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets
# rst_n and axil_rst_n are asynchronous and reach only the first stage of
# their own two-stage synchronizer. Bound each to one period of its clock so
# that assertion is seen within a cycle, and leave hold to the synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1666 -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
