# Release 1.4: project checks of the speed revision
#
# The unit tests, the four-state reset check and the latency probe run on the
# speed copy (build/speed), as lp's run on theirs, and log to SPEED_VERIF.

SPEED_VERIF ?= $(SPEED_ROOT)/verif

.PHONY: check-speed check-speed-units check-speed-reset-x check-speed-latency check-speed-units-fault
check-speed: check-speed-units check-speed-reset-x check-speed-latency

check-speed-units: speed-sources
	bash $(SPEED_ROOT)/tests/unit/lane/run.sh
	@mkdir -p $(SPEED_VERIF)/unit/grid
	GRID_TEST_DIR=$(abspath $(SPEED_VERIF)/unit/grid) bash $(SPEED_ROOT)/tests/unit/grid/run.sh
	TOP_UNIT_LOG_DIR=$(abspath $(SPEED_VERIF)/unit/top) bash $(SPEED_ROOT)/tests/unit/top/run.sh

check-speed-reset-x: speed-sources
	BUILD=$(abspath $(SPEED_VERIF)/xcheck) bash $(SPEED_ROOT)/tests/xcheck/run.sh

check-speed-latency: speed-sources
	BUILD=$(abspath $(SPEED_VERIF)/latency) bash $(SPEED_ROOT)/tests/latency/run.sh

# A clock gate stuck open need not change any value at the ports, so the edge
# counts of the lane, grid and top benches must find it, and a slot or credit
# lost in the lane's loops need not either, so the lane's full-rate test must.
# Each fault runs on its own copy of the speed RTL and passes only if the test
# fails.
check-speed-units-fault: speed-sources
	@rm -rf $(SPEED_VERIF)/gate_faults $(SPEED_VERIF)/entry_faults $(SPEED_VERIF)/rate_faults
	GATE_FAULT_DIR=$(abspath $(SPEED_VERIF)/gate_faults) bash $(SPEED_ROOT)/tests/unit/gate_faults.sh
	ENTRY_FAULT_DIR=$(abspath $(SPEED_VERIF)/entry_faults) bash $(SPEED_ROOT)/tests/unit/entry_faults.sh
	RATE_FAULT_DIR=$(abspath $(SPEED_VERIF)/rate_faults) bash $(SPEED_ROOT)/tests/unit/lane/rate_faults.sh

# Mutants that survive the speed levels' sign-off benches. The lane and grid
# RTL are area's, and the speed runs draw the same survivors, so each runs
# through its unit test as an edit of a copy of the speed RTL by the area
# script.
.PHONY: check-speed-survivors
check-speed-survivors: speed-sources
	@rm -rf $(SPEED_VERIF)/survivors
	SURVIVOR_ROOT=$(SPEED_ROOT) SURVIVOR_DIR=$(abspath $(SPEED_VERIF)/survivors) bash area/survivors.sh

# The output stream's stall tests must fail on release 1.3's two-entry output
# buffer, which the speed RTL replaces
.PHONY: check-speed-stall-fault
check-speed-stall-fault: speed-sources area-sources
	SPEED_ROOT=$(SPEED_ROOT) AREA_ROOT=$(AREA_ROOT) STALL_FAULT_DIR=$(abspath $(SPEED_VERIF)/stall_fault) \
		bash speed/stall_fault.sh
