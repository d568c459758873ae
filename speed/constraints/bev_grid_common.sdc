# Grid partition, settings for both modes, speed revision

# Clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only macros
# The bank register files have a typical view only, so their arcs take 10% both
# ways in place of the 5% of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Design rules
set_max_transition 140 [current_design]

# Hold every clock pin to 100 ps, because the trees are frozen for the ECO
set_max_transition 100 -clock_path [all_clocks]

# Drivers and loads
# Set SDC_NO_DRIVERS when the partition view is written, because the timing
# model would otherwise fold the driving cell into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 2 [all_outputs]

# Port budgets
# Every input lands in a register and every output leaves one, so a path that
# crosses the top runs register to register within one 833 ps cycle. Each
# partition keeps 250 ps at its side of the boundary (clock to output or input
# to setup, with the port buffer and up to 100 um of wire), as at 1.0 GHz,
# which leaves 333 ps for the top's wires between two partitions, 303 ps after
# the setup uncertainty. Port delays are therefore 833 - 250 = 583 ps, kept in
# shift mode too. Min delays are 0.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set boundary_inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
set_input_delay {*}$core_outside -max 583 $boundary_inputs
set_input_delay {*}$core_outside -min 0 $boundary_inputs
set_output_delay {*}$core_outside -max 583 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]

# Update ports
# The real launch is a lane's output register: its clock to output and the
# channel wire, less the lead of the lane's clock over the grid's. In the
# routed release 1.3 top at FF the earliest update reaches a pin 26.4 ps after
# the mean clock arrival of the grid's registers. The minimum delay keeps
# 11.4 ps of that for a different top tree. Zero would time the FIFO entries
# clocked after the mean against a launch earlier than any real one.
set update_inputs [get_ports {upd_valid[*] upd_cell[*] upd_data[*]}]
set_input_delay {*}$core_outside -min 15 $update_inputs
