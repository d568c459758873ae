# Hold and transition ECO of each level
#
# ECO_ROOT holds the routed base of each level (LEVEL/layout) and gets the
# ECO (LEVEL/eco). ECO_SIGNOFF holds the base's sign-off parasitics
# (LEVEL/parasitics). Each stage keeps a .sha of its inputs, rewritten only
# when their content changes, and reruns only then.

ECO_ROOT ?= build
ECO_SIGNOFF ?= build/signoff
ECO_THREADS ?= $(LAYOUT_THREADS)
ECO_CPUS ?= $(LAYOUT_CPUS)
ECO_LIMIT_PCT ?= 3

# Set ECO_BUILD_BASE=no to take the base as it stands, for example a copy
# outside the build, which the layout stages would otherwise try to remake
ECO_BUILD_BASE ?= yes
ECO_LEVELS := bev_lane bev_grid struma_bev
ECO_PARTITIONS := bev_lane bev_grid
ECO_CORNERS := SS FF TT

eco_base = $(or $(ECO_BASE_$(1)),$(ECO_ROOT)/$(1)/layout)
eco_dir = $(ECO_ROOT)/$(1)/eco
eco_parasitics = $(or $(ECO_PARASITICS_$(1)),$(ECO_SIGNOFF)/$(1)/parasitics)
# ECO_SDC_DIR holds a revision's own ECO constraints, eco/ when empty
eco_sdc_dir = $(or $(ECO_SDC_DIR),eco)
eco_sdc = $(eco_sdc_dir)/$(1)_func.sdc $(eco_sdc_dir)/$(1)_shift.sdc eco/aging.sdc constraints/$(1)_func.sdc \
	constraints/$(1)_shift.sdc constraints/$(1)_common.sdc
eco_scripts = flow/kit.tcl tools/layout_hooks.tcl flow/route_top_hold.tcl

# Rewrite a stamp only when the hash of the named files changes. The
# temporary file is the shell's own, so that two makes can stamp at once.
define eco_stamp
	@mkdir -p $(dir $(1))
	@temp=$(1).new.$$$$; cat $(2) | sha256sum > $$temp; \
		if cmp -s $$temp $(1); then rm $$temp; else mv $$temp $(1); echo "eco: $(1) changed"; fi
endef

# Run one layout script on a level's ECO folder: level, script, log name,
# extra environment, a file to remove on failure. The top reads the
# partitions through views/, whose links lead to their ECO folders.
define eco_run
	@echo "eco: $(1) $(notdir $(2))"
	@cd $(call eco_dir,$(1)) && env LEVEL=$(1) BUILD_DIR=$(abspath $(if $(filter struma_bev,$(1)),$(call eco_dir,$(1))/views,build)) \
		SDC=$(abspath $(eco_sdc_dir)/$(1)_func.sdc) THREADS=$(ECO_THREADS) $(if $(filter struma_bev,$(1)),ROUTED_VIEWS=1) $(4) \
		$(if $(PORT_BUDGETS_ON_WIRES),PORT_BUDGETS_ON_WIRES=1) $(if $(TOP_GRID_HOLD_MARGIN),TOP_GRID_HOLD_MARGIN=$(TOP_GRID_HOLD_MARGIN)) \
		taskset -c $(ECO_CPUS) $(LAYOUT_EXE) -exit -no_splash -threads $(ECO_THREADS) -log $(3).log $(abspath $(2)) > /dev/null 2>&1 \
		|| { tail -20 $(abspath $(call eco_dir,$(1)))/$(3).log; $(if $(5),rm -f $(abspath $(5));) exit 1; }
endef

# Stages of one level
define eco_level

.PRECIOUS: $(call eco_dir,$(1))/eco.sha $(call eco_dir,$(1))/8_route.odb $(call eco_dir,$(1))/final.sha \
	$(call eco_dir,$(1))/final.odb

# Edits on the routed base
$(call eco_dir,$(1))/eco.sha: $(if $(filter yes,$(ECO_BUILD_BASE)),$(call eco_base,$(1))/final.odb) $(if $(filter struma_bev,$(1)),$(foreach partition,$(ECO_PARTITIONS),$(call eco_dir,$(partition))/routed/abstract.sha)) ECO_FORCE
	$$(call eco_stamp,$$@,$(call eco_base,$(1))/final.odb $(foreach corner,SS FF,$(call eco_parasitics,$(1))/$(corner).spef) \
		$(call eco_sdc,$(1)) $(eco_scripts) eco/eco.tcl \
		$(if $(filter struma_bev,$(1)),$(foreach partition,$(ECO_PARTITIONS),$(call eco_dir,$(partition))/routed/abstract.sha)))

$(call eco_dir,$(1))/8_route.odb: $(call eco_dir,$(1))/eco.sha
	@python3 eco/base_match.py $(call eco_base,$(1))/final.def $(call eco_parasitics,$(1))/../report.json
	@mkdir -p $(call eco_dir,$(1))$(if $(filter struma_bev,$(1)),/views)
	$(if $(filter struma_bev,$(1)),@$(foreach partition,$(ECO_PARTITIONS),mkdir -p $(call eco_dir,$(1))/views/$(partition) && ln -sfn $(abspath $(call eco_dir,$(partition))) $(call eco_dir,$(1))/views/$(partition)/layout;))
	$$(call eco_run,$(1),eco/eco.tcl,eco,LAYOUT_DIR=$(abspath $(call eco_base,$(1))) ECO_DIR=$(abspath $(call eco_dir,$(1))) \
		PARASITICS_DIR=$(abspath $(call eco_parasitics,$(1))))

# Final database, timing on extracted wires, GDS and the count of changes.
# Any failure removes final.odb, so that the next run does the stage again.
$(call eco_dir,$(1))/final.sha: $(call eco_dir,$(1))/8_route.odb ECO_FORCE
	$$(call eco_stamp,$$@,$$< $(call eco_sdc,$(1)) $(eco_scripts) flow/final.tcl flow/merge_gds.py eco/count_changes.py \
		$(call eco_base,$(1))/final.def $(if $(filter struma_bev,$(1)),$(foreach partition,$(ECO_PARTITIONS),$(call eco_dir,$(partition))/final.gds)))

$(call eco_dir,$(1))/final.odb: $(call eco_dir,$(1))/final.sha
	$$(call eco_run,$(1),flow/final.tcl,final,LAYOUT_DIR=$(abspath $(call eco_dir,$(1))),$$@)
	@echo "eco: $(1) GDS"
	@cd $(call eco_dir,$(1)) && env LEVEL=$(1) BUILD_DIR=$(abspath $(if $(filter struma_bev,$(1)),$(call eco_dir,$(1))/views,build)) \
		LAYOUT_DIR=$(abspath $(call eco_dir,$(1))) $(GDS_MERGE_EXE) -zz -r $(abspath flow/merge_gds.py) > merge_gds.log 2>&1 \
		|| { tail -20 merge_gds.log; rm -f final.odb; exit 1; }
	@grep '^merge_gds:' $(call eco_dir,$(1))/merge_gds.log
	@# The kit has one set of extraction rules, so the final stage's one
	@# extraction is each corner's parasitics
	@$(foreach corner,$(ECO_CORNERS),cp $(call eco_dir,$(1))/final.spef $(call eco_dir,$(1))/final_$(corner).spef;)
	@python3 eco/count_changes.py $(call eco_base,$(1))/final.def $(call eco_dir,$(1))/final.def --limit-pct $(ECO_LIMIT_PCT) \
		--json $(call eco_dir,$(1))/changes.json || { rm -f $$@; exit 1; }

.PHONY: eco-$(1)
eco-$(1): $(call eco_dir,$(1))/final.odb $(if $(filter $(ECO_PARTITIONS),$(1)),$(call eco_dir,$(1))/routed/abstract.sha)

endef

# Routed views of a partition after the ECO, one session a corner. With
# ECO_ABSTRACT_PARASITICS_<level> set to the ECO's sign-off parasitics, the
# views are timed on that run's extraction (flow/abstract.tcl).
eco_view_env = $(if $(ECO_ABSTRACT_PARASITICS_$(1)),ABSTRACT_PARASITICS=$(abspath $(ECO_ABSTRACT_PARASITICS_$(1))))

define eco_views

.PRECIOUS: $(call eco_dir,$(1))/routed/abstract.sha
$(call eco_dir,$(1))/routed/abstract.sha: $(call eco_dir,$(1))/final.odb ECO_FORCE
	$$(call eco_stamp,$$@.inputs,$$< $(call eco_sdc,$(1)) $(eco_scripts) flow/abstract.tcl \
		$$(if $$(ECO_ABSTRACT_PARASITICS_$(1)),$$(foreach corner,$(ECO_CORNERS),$$(ECO_ABSTRACT_PARASITICS_$(1))/$$(corner).spef)))
	@if [ ! -f $$@ ] || [ $$@.inputs -nt $$@ ]; then \
		$(MAKE) --no-print-directory eco-views-$(1) && \
		cat $(call eco_dir,$(1))/routed/$(1).lef $(foreach corner,$(ECO_CORNERS),$(call eco_dir,$(1))/routed/$(1)_$(corner).lib) \
			| sha256sum > $$@.new && \
		if cmp -s $$@.new $$@; then rm $$@.new; touch $$@; else mv $$@.new $$@; fi; \
	fi

.PHONY: eco-views-$(1)
eco-views-$(1):
	$$(call eco_run,$(1),flow/abstract.tcl,abstract_SS,LAYOUT_DIR=$(abspath $(call eco_dir,$(1))) CORNER=SS SDC_NO_DRIVERS=1 ABSTRACT_STAGE=final $$(call eco_view_env,$(1)))
	$$(call eco_run,$(1),flow/abstract.tcl,abstract_FF,LAYOUT_DIR=$(abspath $(call eco_dir,$(1))) CORNER=FF SDC_NO_DRIVERS=1 ABSTRACT_STAGE=final $$(call eco_view_env,$(1)))
	$$(call eco_run,$(1),flow/abstract.tcl,abstract_TT,LAYOUT_DIR=$(abspath $(call eco_dir,$(1))) CORNER=TT SDC_NO_DRIVERS=1 ABSTRACT_STAGE=final $$(call eco_view_env,$(1)))

endef

.PHONY: ECO_FORCE
ECO_FORCE:

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))
$(foreach level,$(ECO_PARTITIONS),$(eval $(call eco_views,$(level))))

.PHONY: eco
eco: $(foreach level,$(ECO_LEVELS),eco-$(level))

# Sign-off of the ECO revision, partitions ahead of the top, whose levels
# check reads their runs. Every level is judged, and the target fails at
# the end.
ECO_SIGNOFF_OUT ?= build/signoff
ECO_SIGNOFF_ARGS ?=

.PHONY: signoff-eco $(foreach level,$(ECO_LEVELS),signoff-eco-$(level))
$(foreach level,$(ECO_LEVELS),signoff-eco-$(level)): signoff-eco-%:
	signoff run signoff/$*_eco.toml -j $(call signoff_jobs,$*) $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)/$*_eco

signoff-eco: eco
	@failed=""; \
	for level in $(ECO_LEVELS); do \
		echo "signoff-eco: $$level"; \
		$(MAKE) --no-print-directory signoff-eco-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "signoff-eco: every level passed"

# Own checks of the ECO revision: the supply nets of each level against its
# base, and the figures that sign-off does not judge (cells changed,
# hold-buffer area, clock-pin slew), read from the ECO's sign-off runs
ECO_CHECKS_DIR ?= build/checks
ECO_CHECKS_JOBS ?= 4

.PHONY: check-eco check-eco-grid check-eco-figures check-eco-fault
check-eco: check-eco-grid check-eco-figures

check-eco-grid:
	@failed=""; \
	for level in $(ECO_LEVELS); do \
		echo "check-eco-grid: $$level"; \
		python3 checks/eco_grid/compare_grid.py $(ECO_ROOT)/$$level/layout/final.def $(ECO_ROOT)/$$level/eco/final.def \
			|| failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-eco-grid: failed:$$failed"; exit 1; fi

check-eco-figures:
	python3 checks/figures/figures.py --revision eco --build-dir $(ECO_ROOT) --signoff-dir $(ECO_SIGNOFF_OUT) \
		--jobs $(ECO_CHECKS_JOBS) --out $(ECO_CHECKS_DIR)/figures_eco

# Each check must fail on a broken copy of the lane's ECO: a supply stripe
# moved by one unit, one logic cell in twenty moved by a site, and a
# sign-off report that claims 5% of the cells added
ECO_FAULT_DIR ?= $(ECO_CHECKS_DIR)/eco_fault
check-eco-fault:
	@mkdir -p $(ECO_FAULT_DIR)/signoff
	@python3 checks/eco_grid/make_faults.py moved-strap $(ECO_ROOT)/bev_lane/eco/final.def $(ECO_FAULT_DIR)/moved_strap.def
	@python3 checks/eco_grid/make_faults.py moved-cells $(ECO_ROOT)/bev_lane/eco/final.def $(ECO_FAULT_DIR)/moved_cells.def
	@for level in $(ECO_LEVELS); do \
		rm -rf $(ECO_FAULT_DIR)/signoff/$${level}_eco && mkdir -p $(ECO_FAULT_DIR)/signoff/$${level}_eco && \
		for item in layout parasitics; do \
			ln -s $(abspath $(ECO_SIGNOFF_OUT))/$${level}_eco/$$item $(ECO_FAULT_DIR)/signoff/$${level}_eco/$$item; \
		done; \
		cp $(ECO_SIGNOFF_OUT)/$${level}_eco/report.json $(ECO_FAULT_DIR)/signoff/$${level}_eco/ || exit 1; \
	done
	@python3 checks/eco_grid/make_faults.py changed-report $(ECO_SIGNOFF_OUT)/bev_lane_eco/report.json \
		$(ECO_FAULT_DIR)/signoff/bev_lane_eco/report.json
	@failed=""; \
	if python3 checks/eco_grid/compare_grid.py $(ECO_ROOT)/bev_lane/layout/final.def $(ECO_FAULT_DIR)/moved_strap.def \
		> $(ECO_FAULT_DIR)/compare_grid.log 2>&1; then failed="$$failed moved_strap"; \
	else echo "check-eco-fault: moved_strap found: $$(grep -m1 'missing:' $(ECO_FAULT_DIR)/compare_grid.log)"; fi; \
	if python3 eco/count_changes.py $(ECO_ROOT)/bev_lane/layout/final.def $(ECO_FAULT_DIR)/moved_cells.def \
		> $(ECO_FAULT_DIR)/count_changes.log 2>&1; then failed="$$failed moved_cells"; \
	else echo "check-eco-fault: moved_cells found: $$(grep 'added, resized or moved' $(ECO_FAULT_DIR)/count_changes.log)"; fi; \
	python3 checks/figures/figures.py --revision eco --build-dir $(ECO_ROOT) --signoff-dir $(ECO_FAULT_DIR)/signoff \
		--jobs $(ECO_CHECKS_JOBS) --out $(ECO_FAULT_DIR)/figures > $(ECO_FAULT_DIR)/figures.log 2>&1; \
	if grep -q '^bev_lane .*cells added, resized or moved.* FAIL$$' $(ECO_FAULT_DIR)/figures.log; then \
		echo "check-eco-fault: changed_report found: $$(grep '^bev_lane .*cells added, resized or moved' $(ECO_FAULT_DIR)/figures.log | tr -s ' ')"; \
	else failed="$$failed changed_report"; fi; \
	if [ -n "$$failed" ]; then echo "check-eco-fault: NOT found:$$failed"; exit 1; fi; \
	echo "check-eco-fault: every fault was found"
