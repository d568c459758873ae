`verilator_config
// Lint waivers for the lane partition

// Scan inputs are stitched in layout
lint_off -rule UNUSEDSIGNAL -file "*/bev_lane.sv" -match "*scan_in*"

// Position bits 30 and 15:14 are ignored by definition
lint_off -rule UNUSEDSIGNAL -file "*/bev_lane_pipe.sv" -match "*position*"

// Bits below 2^18 are the fraction of a cell
lint_off -rule UNUSEDSIGNAL -file "*/bev_lane_pipe.sv" -match "*_full*"

// The shared package holds constants of other units
lint_off -rule UNUSEDPARAM -file "*/bev_pkg.sv"
