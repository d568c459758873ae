# Project checks beside sign-off
#
# Each check that judges a revision has a target for each revision, such as
# check-figures-eco or check-scan-shift-fix_eco, and checks-REVISION runs all
# of them. The targets without a revision are those of base. The revision
# picks each level's database under CHECKS_BUILD and its sign-off run under
# CHECKS_SIGNOFF (see checks/revisions.py).
#
# CHECKS_NETLIST names the layout netlist of each level that the scan shift
# reads (final, or 6_place before routing), and CHECKS_STAGE the database that
# the figures read. The flat timing and the clock figures read sign-off's
# outputs. Give CHECKS_FLAT_ARGS="--layout-dir build" and
# CHECKS_FIGURES_ARGS="--clock-source layout" to time the flow's own final
# netlists and extraction instead, which are not sign-off figures.

CHECKS_DIR ?= build/checks
CHECKS_BUILD ?= build
CHECKS_SIGNOFF ?= build/signoff
CHECKS_NETLIST ?= final
CHECKS_STAGE ?= final
CHECKS_JOBS ?= 4
CHECKS_FLAT_ARGS ?= --signoff-dir $(CHECKS_SIGNOFF)
CHECKS_FIGURES_ARGS ?=
CHECKS_MODELS = $(addprefix --model ,$(wildcard model/macros/*.sv))
CHECKS_SCAN = python3 checks/scan_shift/scan_shift.py
CHECKS_SCAN_FAULTS = build/checks/scan_shift/fault
CHECKS_REVISIONS := base eco fix fix_eco

# Output folder of a check on a revision, and a level's database or run
checks_out = $(CHECKS_DIR)/$(1)$(if $(filter base,$(2)),,_$(2))
checks_database = $(shell python3 checks/revisions.py $(1) database $(2) --build-dir $(CHECKS_BUILD))
checks_run = $(shell python3 checks/revisions.py $(1) run $(2))

.PHONY: checks check-scan-shift check-flat-timing check-figures check-top-ir check-scan-shift-fault check-eco-room

checks: check-scan-shift check-flat-timing check-figures check-eco-room check-top-ir check-top-ir-eco

check-scan-shift: check-scan-shift-base
check-flat-timing: check-flat-timing-base
check-figures: check-figures-base
check-top-ir: check-top-ir-base

define checks_revision

.PHONY: checks-$(1) check-scan-shift-$(1) check-flat-timing-$(1) check-figures-$(1) check-top-ir-$(1)
checks-$(1): check-scan-shift-$(1) check-flat-timing-$(1) check-figures-$(1) check-top-ir-$(1)

# Scan shift of each partition alone, then of the top with the partitions linked
check-scan-shift-$(1):
	@failed=""; \
	$(CHECKS_SCAN) bev_lane $$(call checks_database,$(1),bev_lane)/$(CHECKS_NETLIST).v $(CHECKS_MODELS) --chains 4 \
		--jobs $(CHECKS_JOBS) --out $(call checks_out,scan_shift,$(1))/bev_lane || failed="$$$$failed bev_lane"; \
	$(CHECKS_SCAN) bev_grid $$(call checks_database,$(1),bev_grid)/$(CHECKS_NETLIST).v $(CHECKS_MODELS) --chains 4 \
		--jobs $(CHECKS_JOBS) --out $(call checks_out,scan_shift,$(1))/bev_grid || failed="$$$$failed bev_grid"; \
	$(CHECKS_SCAN) struma_bev \
		$$(foreach level,struma_bev bev_lane bev_grid,$$(call checks_database,$(1),$$(level))/$(CHECKS_NETLIST).v) \
		$(CHECKS_MODELS) --chains 24 --jobs $(CHECKS_JOBS) --out $(call checks_out,scan_shift,$(1))/struma_bev \
		|| failed="$$$$failed struma_bev"; \
	if [ -n "$$$$failed" ]; then echo "check-scan-shift-$(1): failed:$$$$failed"; exit 1; fi

# Setup and hold of the top with the partitions linked
check-flat-timing-$(1):
	python3 checks/flat_timing/flat_timing.py --revision $(1) $(CHECKS_FLAT_ARGS) --jobs $(CHECKS_JOBS) \
		--out $(call checks_out,flat_timing,$(1))

# Targets that sign-off does not measure
check-figures-$(1):
	python3 checks/figures/figures.py --revision $(1) --stage $(CHECKS_STAGE) --build-dir $(CHECKS_BUILD) \
		--signoff-dir $(CHECKS_SIGNOFF) $(CHECKS_FIGURES_ARGS) --jobs $(CHECKS_JOBS) --out $(call checks_out,figures,$(1))

# IR drop of the top with the partitions fed along their pins, in place of
# sign-off's analysis, which feeds each partition at its pins' midpoints
check-top-ir-$(1):
	python3 checks/top_ir/top_ir.py $$(call checks_database,$(1),struma_bev)/final.def \
		--signoff-ir $(CHECKS_SIGNOFF)/$$(call checks_run,$(1),struma_bev)/ir \
		--config signoff/$$(call checks_run,$(1),struma_bev).toml --jobs 2 --out $(call checks_out,top_ir,$(1))

endef

$(foreach revision,$(CHECKS_REVISIONS),$(eval $(call checks_revision,$(revision))))

# Scan shift on two broken copies of the placed lane, each of which must fail
check-scan-shift-fault: build/bev_lane/layout/6_place.v
	@mkdir -p $(CHECKS_SCAN_FAULTS)
	python3 checks/scan_shift/break_netlist.py cut-chain < $< > $(CHECKS_SCAN_FAULTS)/cut_chain.v
	python3 checks/scan_shift/break_netlist.py close-gate < $< > $(CHECKS_SCAN_FAULTS)/close_gate.v
	@for fault in cut_chain close_gate; do \
		if $(CHECKS_SCAN) bev_lane $(CHECKS_SCAN_FAULTS)/$$fault.v $(CHECKS_MODELS) --chains 4 \
			--jobs $(CHECKS_JOBS) --out $(CHECKS_SCAN_FAULTS)/$$fault; then \
			echo "check-scan-shift-fault: $$fault was not reported"; exit 1; \
		fi; \
		echo "check-scan-shift-fault: $$fault reported"; \
	done

# Room for the ECO on the routed base of each level
check-eco-room:
	python3 checks/eco_room/eco_room.py --signoff-dir $(CHECKS_SIGNOFF) --jobs $(CHECKS_JOBS) --out $(CHECKS_DIR)/eco_room
