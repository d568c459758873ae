`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*bev_grid.sv" -match "*scan_in*"
lint_off -rule UNUSEDPARAM -file "*bev_pkg.sv"
