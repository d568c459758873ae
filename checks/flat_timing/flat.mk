# Flat timing fault run

# Time the ECO revision at FF with one net across the grid's pins taken out
# of the grid's parasitics, which must fail on its partly annotated driver.
# checks_run comes from checks/checks.mk.
CHECKS_FLAT_FAULT = $(CHECKS_DIR)/flat_timing_fault
CHECKS_FLAT_FAULT_REVISION ?= eco
CHECKS_FLAT_FAULT_NET ?= drain_data[477]
checks_flat_fault_grid = $(call checks_run,$(CHECKS_FLAT_FAULT_REVISION),bev_grid)

.PHONY: check-flat-timing-fault
check-flat-timing-fault:
	@rm -rf $(CHECKS_FLAT_FAULT) && mkdir -p $(CHECKS_FLAT_FAULT)/signoff/$(checks_flat_fault_grid)/parasitics
	@for level in bev_lane struma_bev; do \
		run=$$(python3 checks/revisions.py $(CHECKS_FLAT_FAULT_REVISION) run $$level) && \
		ln -s $(abspath $(CHECKS_SIGNOFF))/$$run $(CHECKS_FLAT_FAULT)/signoff/$$run || exit 1; \
	done
	@ln -s $(abspath $(CHECKS_SIGNOFF))/$(checks_flat_fault_grid)/layout $(CHECKS_FLAT_FAULT)/signoff/$(checks_flat_fault_grid)/layout
	python3 checks/flat_timing/drop_net.py $(CHECKS_SIGNOFF)/$(checks_flat_fault_grid)/parasitics/FF.spef \
		$(CHECKS_FLAT_FAULT)/signoff/$(checks_flat_fault_grid)/parasitics/FF.spef '$(CHECKS_FLAT_FAULT_NET)'
	@if python3 checks/flat_timing/flat_timing.py --revision $(CHECKS_FLAT_FAULT_REVISION) \
		--signoff-dir $(CHECKS_FLAT_FAULT)/signoff --modes func --corners FF --jobs 1 --out $(CHECKS_FLAT_FAULT)/out \
		> $(CHECKS_FLAT_FAULT)/flat_timing.log 2>&1; then \
		echo "check-flat-timing-fault: the check passed without the wire of $(CHECKS_FLAT_FAULT_NET)"; exit 1; \
	fi
	@if grep -q 'partly annotated drivers' $(CHECKS_FLAT_FAULT)/flat_timing.log; then \
		echo "check-flat-timing-fault: found: $$(grep -m1 'partly annotated drivers' $(CHECKS_FLAT_FAULT)/flat_timing.log)"; \
	else \
		echo "check-flat-timing-fault: the check failed, but not on partial annotation:"; \
		tail -5 $(CHECKS_FLAT_FAULT)/flat_timing.log; exit 1; \
	fi
