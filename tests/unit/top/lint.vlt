`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*rtl/struma_bev.sv" -match "*scan_in*"
lint_off -file "*tests/unit/top/bev_lane.sv"
lint_off -file "*tests/unit/top/bev_grid.sv"
lint_off -file "*tests/unit/top/top_unit_pkg.sv"
