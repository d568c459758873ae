# Release 1.2: the low-power revision (lp) and its hold and transition ECO
# (lp_eco)
#
# The lp sources are the release 1.1 copy (build/fix/src) with the patches in
# lp/ applied. build/lp is a project folder of its own: the patched rtl, model,
# tb and tests, links to every other folder of this one, and its own build/.
# The whole flow of this project runs there unchanged, from synthesis to the
# ECO, with the lp copy of the clock-tree script, so that the earlier
# revisions never read an lp file. Sign-off runs here, on its outputs.

LP_ROOT := build/lp
LP_BUILD := $(LP_ROOT)/build
LP_PATCHES := $(foreach patch,rtl unit,$(wildcard lp/$(patch).patch))
LP_COPIED := rtl model tb tests
LP_LINKED := Makefile tools flow constraints designs eco checks signoff lp
LP_THREADS ?= $(LAYOUT_THREADS)

# Port budgets and setup margin after the tree. The first lp grid met setup
# by +0.6 ps in the flow and missed it by 13 ps in sign-off on its input
# paths, because the flow had taken the budgets' reference register before
# the stage had wires, 12 ps earlier than sign-off's (run 25). lp chooses it
# on the wires, and keeps setup margin on the repair of extracted wires.
LP_ROUTE_SETUP_MARGIN := 20
LP_CPUS ?= $(LAYOUT_CPUS)

# Patched copy of the sources
.PRECIOUS: $(LP_ROOT)/src.sha
$(LP_ROOT)/src.sha: $(FIX_SRC)/.applied ECO_FORCE
	$(call eco_stamp,$@,build/fix/src.sha $(LP_PATCHES))

$(LP_ROOT)/.applied: $(LP_ROOT)/src.sha
	@rm -rf $(addprefix $(LP_ROOT)/,$(LP_COPIED) $(LP_LINKED))
	@mkdir -p $(LP_BUILD)
	@$(foreach folder,$(LP_COPIED),cp -r $(FIX_SRC)/$(folder) $(LP_ROOT)/;)
	@$(foreach item,$(LP_LINKED),ln -sfn $(abspath $(item)) $(LP_ROOT)/$(item);)
	@for patch in $(LP_PATCHES); do \
		echo "lp: applying $$patch"; \
		patch -d $(LP_ROOT) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@touch $@

.PHONY: lp-sources
lp-sources: $(LP_ROOT)/.applied

# Pins of release 1.0, written from the base floorplans, so that every lp
# level keeps the pins of its base
LP_PINS := $(LP_ROOT)/pins
.PRECIOUS: $(LP_PINS)/%.tcl
$(LP_PINS)/%.tcl: build/%/layout/1_floorplan.odb
	@mkdir -p $(LP_PINS)
	@echo "lp: pins of $* from its base floorplan"
	@env LEVEL=$* LAYOUT_DIR=$(abspath $(LP_PINS)) FLOORPLAN_DB=$(abspath $<) PIN_PLACEMENT=$(abspath $@).new \
		$(LAYOUT_EXE) -exit -no_splash -threads 1 -log $(LP_PINS)/$*.log $(abspath flow/pin_placement.tcl) > /dev/null 2>&1 \
		|| { tail -5 $(LP_PINS)/$*.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

# Run targets of the lp folder, with the lp tree script and the lp views
LP_MAKE = $(MAKE) --no-print-directory -C $(LP_ROOT) CLOCK_TREE_SCRIPT=clock_tree_lp PIN_PLACEMENT_DIR=$(abspath $(LP_PINS)) \
	ROUTE_SETUP_MARGIN=$(LP_ROUTE_SETUP_MARGIN) PORT_BUDGETS_ON_WIRES=1 \
	LAYOUT_THREADS=$(LP_THREADS) LAYOUT_CPUS=$(LP_CPUS) ECO_THREADS=$(LP_THREADS) ECO_CPUS=$(LP_CPUS) \
	$(foreach level,bev_lane bev_grid struma_bev,ECO_PARASITICS_$(level)=$(abspath build/signoff/$(level)_lp/parasitics)) \
	$(foreach level,bev_lane bev_grid,ABSTRACT_PARASITICS_$(level)=$(abspath build/signoff/$(level)_lp/parasitics) \
		ECO_ABSTRACT_PARASITICS_$(level)=$(abspath build/signoff/$(level)_lp_eco/parasitics))

.PHONY: lp-synth lp-lane lp-grid lp-top lp-layout lp-eco-lane lp-eco-grid lp-eco-top lp-eco
lp-synth: lp-sources
	$(LP_MAKE) synth

# The partitions' routed views are timed on their sign-off runs' extraction
# (run 23), so the top is laid out after the partitions' lp runs, and the
# top's ECO after the partitions' lp_eco runs.
lp-lane: lp-sources $(LP_PINS)/bev_lane.tcl
	$(LP_MAKE) build/bev_lane/layout/final.odb

lp-grid: lp-sources $(LP_PINS)/bev_grid.tcl
	$(LP_MAKE) build/bev_grid/layout/final.odb

lp-top: lp-lane lp-grid $(LP_PINS)/struma_bev.tcl
	$(LP_MAKE) build/bev_lane/layout/routed/abstract.sha build/bev_grid/layout/routed/abstract.sha \
		build/struma_bev/layout/final.odb

lp-layout: lp-top

# The ECO of each level repairs on the parasitics of that level's lp run
lp-eco-lane: lp-lane
	$(LP_MAKE) build/bev_lane/eco/final.odb

lp-eco-grid: lp-grid
	$(LP_MAKE) build/bev_grid/eco/final.odb

lp-eco-top: lp-top lp-eco-lane lp-eco-grid
	$(LP_MAKE) eco-struma_bev

lp-eco: lp-eco-top

# Equivalence of each lp netlist with the lp RTL, and the floorplan check of
# each lp placement
.PHONY: equivalence-lp floorplan-check-lp
equivalence-lp: lp-sources
	$(LP_MAKE) equivalence

floorplan-check-lp: lp-sources
	$(LP_MAKE) floorplan-check

# Macro clock pins of the lp tree before routing: gate, buffer, slew and
# clock arrival against the registers beside each pin, at every corner. The
# reports go to reports/ beside each level's 7_cts database, which lp-lane and
# lp-grid build.
LP_CLOCK_LEVELS := bev_lane bev_grid
LP_CLOCK_CORNERS := SS FF TT
LP_CLOCK_THREADS ?= 4
LP_CLOCK_CPUS ?= $(LP_CPUS)

# Run the macro clock report: level, corner, report, extra environment
lp_clock_run = mkdir -p $(dir $(3)) && rm -f $(3) && env LEVEL=$(1) CORNER=$(2) BUILD_DIR=$(abspath $(LP_BUILD)) \
	LAYOUT_DIR=$(abspath $(LP_BUILD))/$(1)/layout SDC=$(abspath constraints)/$(1)_func.sdc \
	THREADS=$(LP_CLOCK_THREADS) MACRO_CLOCK_REPORT=$(3) $(4) \
	taskset -c $(LP_CLOCK_CPUS) $(LAYOUT_EXE) -exit -no_splash -threads $(LP_CLOCK_THREADS) \
	-log $(basename $(3)).log $(abspath flow/macro_clock_report.tcl) > /dev/null 2>&1

lp_clock_report = $(abspath $(LP_BUILD))/$(1)/layout/reports/macro_clock_7_cts_$(2).rpt
lp_clock_fault = $(abspath $(LP_BUILD))/bev_lane/layout/reports/macro_clock_fault_$(1).rpt

.PHONY: lp-clock-report lp-clock-report-fault
lp-clock-report:
	@failed=0; \
	$(foreach level,$(LP_CLOCK_LEVELS),$(foreach corner,$(LP_CLOCK_CORNERS), \
		$(call lp_clock_run,$(level),$(corner),$(call lp_clock_report,$(level),$(corner))) || failed=1; \
		echo "$(level) $(corner): $$(tail -1 $(call lp_clock_report,$(level),$(corner)) 2>/dev/null || echo 'no report')";)) \
	exit $$failed

# Each fault must fail the report, for its own reason: the first pin's buffer
# removed, its gate taken off the clock, and a slew limit below the slews
define lp_clock_expect_failure
	@if $(call lp_clock_run,bev_lane,SS,$(call lp_clock_fault,$(1)),$(2)); then \
		echo "lp-clock-report-fault: $(1) passed the report"; exit 1; fi
	@grep -q '^FAIL: .*$(3)' $(call lp_clock_fault,$(1)) \
		|| { echo "lp-clock-report-fault: $(1) failed without '$(3)'"; exit 1; }
	@echo "lp-clock-report-fault: $(1) failed, $$(grep -m1 '^FAIL: .*$(3)' $(call lp_clock_fault,$(1)))"
endef

lp-clock-report-fault:
	$(call lp_clock_expect_failure,buffer,MACRO_CLOCK_FAULT=buffer,has no clock buffer)
	$(call lp_clock_expect_failure,clock,MACRO_CLOCK_FAULT=clock,has no clock arrival)
	$(call lp_clock_expect_failure,limit,MACRO_CLOCK_SLEW_LIMIT=10,over 10 ps)

include lp/tests.mk
