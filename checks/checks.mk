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
CHECKS_REVISIONS := base eco fix fix_eco lp lp_eco area area_eco speed speed_eco

# Output folder of a check on a revision, and a level's database or run
checks_out = $(CHECKS_DIR)/$(1)$(if $(filter base,$(2)),,_$(2))
checks_database = $(shell python3 checks/revisions.py $(1) database $(2) --build-dir $(CHECKS_BUILD))
checks_run = $(shell python3 checks/revisions.py $(1) run $(2))

# A revision that gates its macros' clocks must open every gate in shift,
# which the shift itself does not show for the macros
checks_scan_options = $(if $(filter yes,$(shell python3 checks/revisions.py $(1) gated-macro-clocks)),--gates-open-in-shift)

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
		$$(call checks_scan_options,$(1)) --jobs $(CHECKS_JOBS) --out $(call checks_out,scan_shift,$(1))/bev_lane \
		|| failed="$$$$failed bev_lane"; \
	$(CHECKS_SCAN) bev_grid $$(call checks_database,$(1),bev_grid)/$(CHECKS_NETLIST).v $(CHECKS_MODELS) --chains 4 \
		$$(call checks_scan_options,$(1)) --jobs $(CHECKS_JOBS) --out $(call checks_out,scan_shift,$(1))/bev_grid \
		|| failed="$$$$failed bev_grid"; \
	$(CHECKS_SCAN) struma_bev \
		$$(foreach level,struma_bev bev_lane bev_grid,$$(call checks_database,$(1),$$(level))/$(CHECKS_NETLIST).v) \
		$(CHECKS_MODELS) --chains 24 $$(call checks_scan_options,$(1)) --jobs $(CHECKS_JOBS) \
		--out $(call checks_out,scan_shift,$(1))/struma_bev || failed="$$$$failed struma_bev"; \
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

# Room for the ECO on the routed lp levels, with lp's runs and views
.PHONY: check-eco-room-lp
check-eco-room-lp:
	python3 checks/eco_room/eco_room.py --revision lp --signoff-dir $(CHECKS_SIGNOFF) --views-dir $(CHECKS_BUILD) \
		--jobs $(CHECKS_JOBS) --out $(CHECKS_DIR)/eco_room_lp

# Room for the ECO on the routed area levels, before their ECO
.PHONY: check-eco-room-area
check-eco-room-area:
	python3 checks/eco_room/eco_room.py --revision area --signoff-dir $(CHECKS_SIGNOFF) --views-dir $(CHECKS_BUILD) \
		--jobs $(CHECKS_JOBS) --out $(CHECKS_DIR)/eco_room_area

# Room for the ECO on the routed speed levels, with the speed constraints
.PHONY: check-eco-room-speed
check-eco-room-speed:
	python3 checks/eco_room/eco_room.py --revision speed --signoff-dir $(CHECKS_SIGNOFF) --views-dir $(CHECKS_BUILD) \
		--jobs $(CHECKS_JOBS) --out $(CHECKS_DIR)/eco_room_speed

# Supply nets of each level of an ECO revision against the database it
# started from
CHECKS_GRID_REVISIONS := lp_eco area_eco speed_eco

define checks_grid

.PHONY: check-eco-grid-$(1)
check-eco-grid-$(1):
	@failed=""; \
	for level in bev_lane bev_grid struma_bev; do \
		start=$$$$(python3 checks/revisions.py $(1) start $$$$level | cut -d' ' -f1); \
		if [ -z "$$$$start" ]; then echo "check-eco-grid-$(1): $$$$level has no start"; failed="$$$$failed $$$$level"; continue; fi; \
		echo "check-eco-grid-$(1): $$$$level against $$$$start"; \
		python3 checks/eco_grid/compare_grid.py \
			$$$$(python3 checks/revisions.py $$$$start database $$$$level --build-dir $(CHECKS_BUILD))/final.def \
			$$$$(python3 checks/revisions.py $(1) database $$$$level --build-dir $(CHECKS_BUILD))/final.def \
			|| failed="$$$$failed $$$$level"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "check-eco-grid-$(1): failed:$$$$failed"; exit 1; fi

endef

$(foreach revision,$(CHECKS_GRID_REVISIONS),$(eval $(call checks_grid,$(revision))))

# Fault runs of the lp revision, each of which must be reported: a copy of
# the lane with a macro's clock gate tied closed in shift; a copy of the
# lane's netlist in which one macro pin bypasses its gate and another
# macro's buffer is renamed, so that sign-off's netlist no longer has it;
# and the room for the ECO of the lane under a 40 ps clock slew limit
CHECKS_FAULTS_LP = $(CHECKS_DIR)/fault_lp
checks_lp_lane = $(call checks_database,lp,bev_lane)
checks_lp_level = $(patsubst %/,%,$(dir $(call checks_database,lp,$(1))))
checks_fault_level = $(CHECKS_FAULTS_LP)/build/$(patsubst $(CHECKS_BUILD)/%,%,$(call checks_lp_level,$(1)))
checks_fault_lane = $(call checks_fault_level,bev_lane)/$(notdir $(checks_lp_lane))

.PHONY: checks-fault-lp
checks-fault-lp:
	@rm -rf $(CHECKS_FAULTS_LP) && mkdir -p $(CHECKS_FAULTS_LP)/scan_shift $(checks_fault_lane)
	python3 checks/scan_shift/break_netlist.py close-gate u_position_buffer.u_clock_gate.u_icg \
		< $(checks_lp_lane)/final.v > $(CHECKS_FAULTS_LP)/scan_shift/closed_macro_gate.v
	@$(foreach level,bev_grid struma_bev,ln -s $(abspath $(call checks_lp_level,$(level))) $(call checks_fault_level,$(level));)
	@ln -s $(abspath $(call checks_lp_level,bev_lane))/synth $(call checks_fault_level,bev_lane)/synth
	@for file in $(abspath $(checks_lp_lane))/*; do ln -s $$file $(checks_fault_lane)/; done
	@rm $(checks_fault_lane)/final.v
	python3 checks/figures/break_clocks.py $(checks_lp_lane)/final.v bev_lane $(checks_fault_lane)/final.v
	@failed=""; \
	if $(CHECKS_SCAN) bev_lane $(CHECKS_FAULTS_LP)/scan_shift/closed_macro_gate.v $(CHECKS_MODELS) --chains 4 \
		--gates-open-in-shift --jobs $(CHECKS_JOBS) --out $(CHECKS_FAULTS_LP)/scan_shift/closed_macro_gate \
		> $(CHECKS_FAULTS_LP)/scan_shift.log 2>&1; then failed="$$failed closed_macro_gate"; \
	else echo "checks-fault-lp: closed_macro_gate found: $$(grep -m1 'not driven by' $(CHECKS_FAULTS_LP)/scan_shift.log)"; fi; \
	python3 checks/figures/figures.py --revision lp --build-dir $(CHECKS_FAULTS_LP)/build --signoff-dir $(CHECKS_SIGNOFF) \
		--jobs $(CHECKS_JOBS) --out $(CHECKS_FAULTS_LP)/figures > $(CHECKS_FAULTS_LP)/figures.log 2>&1; \
	if grep -q '^bev_lane .*macro clock pins, own gate and buffer .* FAIL$$' $(CHECKS_FAULTS_LP)/figures.log; then \
		echo "checks-fault-lp: bypassed_gate found: $$(grep '^bev_lane .*macro clock pins, own gate' $(CHECKS_FAULTS_LP)/figures.log | tr -s ' ')"; \
	else failed="$$failed bypassed_gate"; fi; \
	if grep -q '^all .*macro clock pins measured .* FAIL$$' $(CHECKS_FAULTS_LP)/figures.log; then \
		echo "checks-fault-lp: renamed_buffer found: $$(grep -m1 '^all .*macro clock pins measured' $(CHECKS_FAULTS_LP)/figures.log | tr -s ' ')"; \
	else failed="$$failed renamed_buffer"; fi; \
	if python3 checks/eco_room/eco_room.py --revision lp --levels bev_lane --slew-limit 40 --signoff-dir $(CHECKS_SIGNOFF) \
		--views-dir $(CHECKS_BUILD) --jobs $(CHECKS_JOBS) --out $(CHECKS_FAULTS_LP)/eco_room > $(CHECKS_FAULTS_LP)/eco_room.log 2>&1; \
	then failed="$$failed slew_limit"; \
	else echo "checks-fault-lp: slew_limit found: $$(grep -m1 'clock pins over' $(CHECKS_FAULTS_LP)/eco_room.log)"; fi; \
	if [ -n "$$failed" ]; then echo "checks-fault-lp: NOT found:$$failed"; exit 1; fi; \
	echo "checks-fault-lp: every fault was found"

# Fault runs of lp_eco: a supply stripe of the lane's ECO moved by one unit,
# and a copy of the lane's sign-off report that claims 5% of the cells added
CHECKS_FAULTS_LP_ECO = $(CHECKS_DIR)/fault_lp_eco

.PHONY: checks-fault-lp_eco
checks-fault-lp_eco:
	@rm -rf $(CHECKS_FAULTS_LP_ECO) && mkdir -p $(CHECKS_FAULTS_LP_ECO)/signoff
	python3 checks/eco_grid/make_faults.py moved-strap $(call checks_database,lp_eco,bev_lane)/final.def \
		$(CHECKS_FAULTS_LP_ECO)/moved_strap.def
	@for level in bev_lane bev_grid struma_bev; do \
		run=$$(python3 checks/revisions.py lp_eco run $$level); mkdir -p $(CHECKS_FAULTS_LP_ECO)/signoff/$$run && \
		for item in layout parasitics; do \
			ln -s $(abspath $(CHECKS_SIGNOFF))/$$run/$$item $(CHECKS_FAULTS_LP_ECO)/signoff/$$run/$$item; \
		done; \
		cp $(CHECKS_SIGNOFF)/$$run/report.json $(CHECKS_FAULTS_LP_ECO)/signoff/$$run/ || exit 1; \
	done
	python3 checks/eco_grid/make_faults.py changed-report $(CHECKS_SIGNOFF)/$(call checks_run,lp_eco,bev_lane)/report.json \
		$(CHECKS_FAULTS_LP_ECO)/signoff/$(call checks_run,lp_eco,bev_lane)/report.json
	@failed=""; \
	if python3 checks/eco_grid/compare_grid.py $(call checks_database,lp,bev_lane)/final.def $(CHECKS_FAULTS_LP_ECO)/moved_strap.def \
		> $(CHECKS_FAULTS_LP_ECO)/compare_grid.log 2>&1; then failed="$$failed moved_strap"; \
	else echo "checks-fault-lp_eco: moved_strap found: $$(grep -m1 'missing:' $(CHECKS_FAULTS_LP_ECO)/compare_grid.log)"; fi; \
	python3 checks/figures/figures.py --revision lp_eco --build-dir $(CHECKS_BUILD) --signoff-dir $(CHECKS_FAULTS_LP_ECO)/signoff \
		--jobs $(CHECKS_JOBS) --out $(CHECKS_FAULTS_LP_ECO)/figures > $(CHECKS_FAULTS_LP_ECO)/figures.log 2>&1; \
	if grep -q '^bev_lane .*cells added, resized or moved.* FAIL$$' $(CHECKS_FAULTS_LP_ECO)/figures.log; then \
		echo "checks-fault-lp_eco: changed_report found: $$(grep '^bev_lane .*cells added, resized or moved' $(CHECKS_FAULTS_LP_ECO)/figures.log | tr -s ' ')"; \
	else failed="$$failed changed_report"; fi; \
	if [ -n "$$failed" ]; then echo "checks-fault-lp_eco: NOT found:$$failed"; exit 1; fi; \
	echo "checks-fault-lp_eco: every fault was found"
