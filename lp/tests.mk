# Release 1.2: project checks of the lp revision
#
# The unit tests, the four-state reset check and the latency probe run on the
# lp copy (build/lp), as the release 1.1 checks run on theirs. Their logs go
# to LP_VERIF, so that the lp folder's own build/ holds only the flow's
# outputs.

LP_VERIF ?= $(LP_ROOT)/verif

.PHONY: check-lp check-lp-units check-lp-reset-x check-lp-latency check-lp-units-fault
check-lp: check-lp-units check-lp-reset-x check-lp-latency

check-lp-units: lp-sources
	bash $(LP_ROOT)/tests/unit/lane/run.sh
	@mkdir -p $(LP_VERIF)/unit/grid
	GRID_TEST_DIR=$(abspath $(LP_VERIF)/unit/grid) bash $(LP_ROOT)/tests/unit/grid/run.sh
	TOP_UNIT_LOG_DIR=$(abspath $(LP_VERIF)/unit/top) bash $(LP_ROOT)/tests/unit/top/run.sh

check-lp-reset-x: lp-sources
	BUILD=$(abspath $(LP_VERIF)/xcheck) bash $(LP_ROOT)/tests/xcheck/run.sh

check-lp-latency: lp-sources
	BUILD=$(abspath $(LP_VERIF)/latency) bash $(LP_ROOT)/tests/latency/run.sh

# A macro clock gate stuck open changes no data, so only the edge counts of
# the lane and grid benches can find it. Each fault runs on its own copy of
# the lp RTL and passes only if the test fails.
check-lp-units-fault: lp-sources
	@rm -rf $(LP_VERIF)/gate_faults
	GATE_FAULT_DIR=$(abspath $(LP_VERIF)/gate_faults) bash $(LP_ROOT)/tests/unit/gate_faults.sh
