`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*bev_grid.sv" -match "*scan_in*"
lint_off -rule UNUSEDPARAM -file "*bev_pkg.sv"
// The assertion arming flag starts at 0 by its declaration and is set in the
// reset branch; it drives only assertions.
lint_off -rule PROCASSINIT -file "*bev_grid.sv" -match "*checks_armed*"
