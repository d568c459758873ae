# Power of the sign-off runs by component
#
# RUNS names the runs to read under POWER_SIGNOFF. By default every run of the
# three levels that has a report, in every revision present. Runs written
# elsewhere with --out (bev_grid_lp.slack, struma_bev.ci) are left out.

POWER_DIR ?= $(or $(CHECKS_DIR),build/checks)/power
POWER_SIGNOFF ?= $(or $(CHECKS_SIGNOFF),build/signoff)
POWER_CONFIGS ?= signoff
POWER_TOLERANCE_MW ?= 0.001
POWER_FAULT_RUN ?= bev_lane
POWER_FAULTS = $(POWER_DIR)/fault
POWER_FOUND = $(foreach run,$(notdir $(patsubst %/report.json,%,$(wildcard $(POWER_SIGNOFF)/*/report.json))),\
	$(if $(findstring .,$(run)),,$(run)))
POWER_RUNS = $(or $(RUNS),$(sort $(filter bev_lane% bev_grid% struma_bev%,$(POWER_FOUND))))
POWER_BREAKDOWN = python3 checks/power/breakdown.py --signoff-dir $(POWER_SIGNOFF) --config-dir $(POWER_CONFIGS) \
	--tolerance-mw $(POWER_TOLERANCE_MW)

.PHONY: check-power-breakdown check-power-breakdown-fault

check-power-breakdown:
	@test -n "$(POWER_RUNS)" || { echo "check-power-breakdown: no run under $(POWER_SIGNOFF)"; exit 1; }
	$(POWER_BREAKDOWN) --out $(POWER_DIR) $(POWER_RUNS)

# Copies of one run, intact and with three faults, each of which must fail
check-power-breakdown-fault:
	@for fault in intact truncated total unclassified; do \
		copy=$(POWER_FAULTS)/$$fault/$(POWER_FAULT_RUN); \
		python3 checks/power/break_run.py $$fault $(POWER_SIGNOFF)/$(POWER_FAULT_RUN) $$copy || exit 1; \
		if $(POWER_BREAKDOWN) --out $(POWER_FAULTS)/$$fault/out $$copy; then result=passed; else result=failed; fi; \
		if [ "$$fault" = intact ] && [ $$result = failed ]; then \
			echo "check-power-breakdown-fault: the intact copy failed"; exit 1; \
		fi; \
		if [ "$$fault" != intact ] && [ $$result = passed ]; then \
			echo "check-power-breakdown-fault: $$fault was not reported"; exit 1; \
		fi; \
		echo "check-power-breakdown-fault: $$fault $$result"; \
	done

# Revisions whose three levels each have a run of their own, into
# build/checks/power_REVISION
POWER_REVISIONS := eco lp lp_eco area area_eco speed speed_eco

define power_revision
.PHONY: check-power-breakdown-$(1)
check-power-breakdown-$(1):
	$$(POWER_BREAKDOWN) --out $$(POWER_DIR)_$(1) bev_lane_$(1) bev_grid_$(1) struma_bev_$(1)
endef

$(foreach revision,$(POWER_REVISIONS),$(eval $(call power_revision,$(revision))))
