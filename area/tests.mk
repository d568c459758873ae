# Release 1.3: project checks of the area revision
#
# The unit tests, the four-state reset check and the latency probe run on the
# area copy (build/area), as lp's run on theirs, and log to AREA_VERIF.

AREA_VERIF ?= $(AREA_ROOT)/verif

.PHONY: check-area check-area-units check-area-reset-x check-area-latency check-area-units-fault
check-area: check-area-units check-area-reset-x check-area-latency

check-area-units: area-sources
	bash $(AREA_ROOT)/tests/unit/lane/run.sh
	@mkdir -p $(AREA_VERIF)/unit/grid
	GRID_TEST_DIR=$(abspath $(AREA_VERIF)/unit/grid) bash $(AREA_ROOT)/tests/unit/grid/run.sh
	TOP_UNIT_LOG_DIR=$(abspath $(AREA_VERIF)/unit/top) bash $(AREA_ROOT)/tests/unit/top/run.sh

check-area-reset-x: area-sources
	BUILD=$(abspath $(AREA_VERIF)/xcheck) bash $(AREA_ROOT)/tests/xcheck/run.sh

check-area-latency: area-sources
	BUILD=$(abspath $(AREA_VERIF)/latency) bash $(AREA_ROOT)/tests/latency/run.sh

# A clock gate stuck open need not change any value at the ports, so the edge
# counts of the lane, grid and top benches must find it. Each fault runs on its
# own copy of the area RTL and passes only if the test fails.
check-area-units-fault: area-sources
	@rm -rf $(AREA_VERIF)/gate_faults $(AREA_VERIF)/entry_faults
	GATE_FAULT_DIR=$(abspath $(AREA_VERIF)/gate_faults) bash $(AREA_ROOT)/tests/unit/gate_faults.sh
	ENTRY_FAULT_DIR=$(abspath $(AREA_VERIF)/entry_faults) bash $(AREA_ROOT)/tests/unit/entry_faults.sh

# Mutants that survived the area levels' sign-off benches (run 30), each
# written as an edit of a copy of the area RTL and run through its unit test
.PHONY: check-area-survivors
check-area-survivors: area-sources
	@rm -rf $(AREA_VERIF)/survivors
	SURVIVOR_ROOT=$(AREA_ROOT) SURVIVOR_DIR=$(abspath $(AREA_VERIF)/survivors) bash area/survivors.sh
