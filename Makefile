# Struma-BEV build

SHELL := /bin/bash
LEVELS := bev_lane bev_grid struma_bev
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF_JOBS ?= 5
SIGNOFF_PARTITION_JOBS ?= 5
signoff_jobs = $(if $(filter struma_bev%,$(1)),$(SIGNOFF_JOBS),$(SIGNOFF_PARTITION_JOBS))

include tools/tools.mk
-include flow/layout.mk
-include flow/handoff.mk
-include eco/eco.mk
-include eco/fix.mk
-include lp/lp.mk
-include area/area.mk
-include speed/speed.mk
include checks/checks.mk
include checks/census/census.mk
include checks/power/power.mk
include checks/flat_timing/flat.mk

.PHONY: all synth equivalence early signoff test lock

all: synth

synth: $(foreach level,$(LEVELS),build/$(level)/synth/synth.v)

equivalence: $(foreach level,$(LEVELS),equivalence-$(level))

lock:
	signoff lock

# Early constraint check
# A level that has been placed is judged on its placed DEF, the others on
# their synthesized netlist.
PLACED_DEF_bev_lane ?= build/bev_lane/layout/6_place.def
PLACED_DEF_bev_grid ?= build/bev_grid/layout/6_place.def
PLACED_DEF_struma_bev ?= build/struma_bev/layout/6_place.def
early_input = $(or $(wildcard $(PLACED_DEF_$(1))),build/$(1)/synth/synth.v)

.PHONY: $(foreach level,$(LEVELS),early-$(level))
early: $(foreach level,$(LEVELS),early-$(level))

$(addprefix early-,$(LEVELS)): early-%: build/%/synth/synth.v
	@echo "early: $*, $(call early_input,$*)"
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(call early_input,$*) --out build/signoff/$*.early

# Full sign-off
# The layout of every level is built first, partitions ahead of the top,
# because the top needs their views and passed runs. The lp top waits for its
# partitions' runs, whose extraction its views take (lp/README.rst). Then the
# sign-off runs of the six revisions go side by side, SIGNOFF_PARALLEL at a
# time, each after the runs and ECO stages that it reads: a top after its
# partitions' runs, an ECO after the run whose parasitics it repairs on. A failed run is
# listed and its dependents still run, so every level is judged, and the
# target fails at the end. The project's checks follow, side by side too.
# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv.
# RELEASE=1.1 signs off the four revisions of releases 1.0 and 1.1,
# RELEASE=1.2 the lp and lp_eco revisions alone, which read nothing of the
# earlier revisions but the base floorplans' pins, and RELEASE=1.3 the area
# and area_eco revisions alone, which read lp's sources and pins besides, and
# RELEASE=1.4 the speed and speed_eco revisions, which read area's sources and
# pins.
RELEASE ?= all
SIGNOFF_BUILD_1.1 := synth $(foreach level,$(LEVELS),build/$(level)/layout/final.odb) layout-images
SIGNOFF_BUILD_1.2 := lp-lane lp-grid
SIGNOFF_BUILD_1.3 := area-lane area-grid
SIGNOFF_BUILD_1.4 := speed-lane speed-grid
SIGNOFF_BUILD_all := $(SIGNOFF_BUILD_1.1) $(SIGNOFF_BUILD_1.2) $(SIGNOFF_BUILD_1.3) $(SIGNOFF_BUILD_1.4)
SIGNOFF_BUILD ?= $(SIGNOFF_BUILD_$(RELEASE))
SIGNOFF_ARGS ?=
SIGNOFF_PARALLEL ?= 3
SIGNOFF_CHECKS_PARALLEL ?= 3
SIGNOFF_FAILED := build/signoff/failed.txt
SIGNOFF_RUNS_1.1 := bev_lane bev_grid struma_bev bev_lane_eco bev_grid_eco struma_bev_eco \
	bev_lane_fix struma_bev_fix bev_lane_fix_eco struma_bev_fix_eco
SIGNOFF_RUNS_1.2 := bev_lane_lp bev_grid_lp struma_bev_lp bev_lane_lp_eco bev_grid_lp_eco struma_bev_lp_eco
SIGNOFF_RUNS_1.3 := bev_lane_area bev_grid_area struma_bev_area bev_lane_area_eco bev_grid_area_eco struma_bev_area_eco
SIGNOFF_RUNS_1.4 := bev_lane_speed bev_grid_speed struma_bev_speed bev_lane_speed_eco bev_grid_speed_eco \
	struma_bev_speed_eco
SIGNOFF_RUNS_all := $(SIGNOFF_RUNS_1.1) $(SIGNOFF_RUNS_1.2) $(SIGNOFF_RUNS_1.3) $(SIGNOFF_RUNS_1.4)
SIGNOFF_RUNS := $(SIGNOFF_RUNS_$(RELEASE))
PROJECT_CHECKS_1.1 := equivalence equivalence-bev_lane_fix floorplan-check checks-base checks-eco checks-fix checks-fix_eco \
	check-eco-room check-eco-grid check-reset-x check-latency check-units check-fix
PROJECT_CHECKS_1.2 := equivalence-lp floorplan-check-lp checks-lp checks-lp_eco check-eco-room-lp check-eco-grid-lp_eco check-lp \
	check-power-breakdown-lp
PROJECT_CHECKS_1.3 := equivalence-area floorplan-check-area checks-area checks-area_eco check-eco-room-area \
	check-eco-grid-area_eco check-area check-power-breakdown-area check-power-breakdown-area_eco census-synth stack-range
PROJECT_CHECKS_1.4 := equivalence-speed floorplan-check-speed checks-speed checks-speed_eco check-eco-room-speed \
	check-eco-grid-speed_eco check-speed check-speed-units-fault check-power-breakdown-speed \
	check-power-breakdown-speed_eco check-speed-survivors check-speed-stall-fault stack-range
PROJECT_CHECKS_all := $(sort $(PROJECT_CHECKS_1.1) $(PROJECT_CHECKS_1.2) $(PROJECT_CHECKS_1.3) $(PROJECT_CHECKS_1.4))
PROJECT_CHECKS ?= $(PROJECT_CHECKS_$(RELEASE))

# Build steps that come before each run
signoff_build_bev_lane_eco := eco-bev_lane
signoff_build_bev_grid_eco := eco-bev_grid
signoff_build_struma_bev_eco := eco-struma_bev
signoff_build_bev_lane_fix := fix-lane
signoff_build_struma_bev_fix := fix-top
signoff_build_bev_lane_fix_eco := fix-eco-lane
signoff_build_struma_bev_fix_eco := fix-eco-top
signoff_build_bev_lane_lp := lp-lane
signoff_build_bev_grid_lp := lp-grid
signoff_build_struma_bev_lp := lp-top
signoff_build_bev_lane_lp_eco := lp-eco-lane
signoff_build_bev_grid_lp_eco := lp-eco-grid
signoff_build_struma_bev_lp_eco := lp-eco-top
signoff_build_bev_lane_area := area-lane
signoff_build_bev_grid_area := area-grid
signoff_build_struma_bev_area := area-top
signoff_build_bev_lane_area_eco := area-eco-lane
signoff_build_bev_grid_area_eco := area-eco-grid
signoff_build_struma_bev_area_eco := area-eco-top
signoff_build_bev_lane_speed := speed-lane
signoff_build_bev_grid_speed := speed-grid
signoff_build_struma_bev_speed := speed-top
signoff_build_bev_lane_speed_eco := speed-eco-lane
signoff_build_bev_grid_speed_eco := speed-eco-grid
signoff_build_struma_bev_speed_eco := speed-eco-top

.PHONY: signoff $(addprefix signoff-run-,$(SIGNOFF_RUNS_all)) $(addprefix signoff-check-,$(PROJECT_CHECKS_all))
signoff-run-struma_bev: signoff-run-bev_lane signoff-run-bev_grid
signoff-run-bev_lane_eco: signoff-run-bev_lane
signoff-run-bev_grid_eco: signoff-run-bev_grid
signoff-run-struma_bev_eco: signoff-run-struma_bev signoff-run-bev_lane_eco signoff-run-bev_grid_eco
signoff-run-struma_bev_fix: signoff-run-bev_lane_fix signoff-run-bev_grid
signoff-run-bev_lane_fix_eco: signoff-run-bev_lane_fix
signoff-run-struma_bev_fix_eco: signoff-run-struma_bev signoff-run-bev_lane_fix_eco signoff-run-bev_grid_eco
signoff-run-struma_bev_lp: signoff-run-bev_lane_lp signoff-run-bev_grid_lp
signoff-run-bev_lane_lp_eco: signoff-run-bev_lane_lp
signoff-run-bev_grid_lp_eco: signoff-run-bev_grid_lp
signoff-run-struma_bev_lp_eco: signoff-run-struma_bev_lp signoff-run-bev_lane_lp_eco signoff-run-bev_grid_lp_eco
signoff-run-struma_bev_area: signoff-run-bev_lane_area signoff-run-bev_grid_area
signoff-run-bev_lane_area_eco: signoff-run-bev_lane_area
signoff-run-bev_grid_area_eco: signoff-run-bev_grid_area
signoff-run-struma_bev_area_eco: signoff-run-struma_bev_area signoff-run-bev_lane_area_eco signoff-run-bev_grid_area_eco
signoff-run-struma_bev_speed: signoff-run-bev_lane_speed signoff-run-bev_grid_speed
signoff-run-bev_lane_speed_eco: signoff-run-bev_lane_speed
signoff-run-bev_grid_speed_eco: signoff-run-bev_grid_speed
signoff-run-struma_bev_speed_eco: signoff-run-struma_bev_speed signoff-run-bev_lane_speed_eco signoff-run-bev_grid_speed_eco

$(addprefix signoff-run-,$(SIGNOFF_RUNS_all)): signoff-run-%:
	@echo "signoff: $*"
	@$(if $(signoff_build_$*),$(MAKE) --no-print-directory $(signoff_build_$*) &&) \
		signoff run signoff/$*.toml -j $(call signoff_jobs,$*) $(SIGNOFF_ARGS) --out build/signoff/$* \
		|| { echo "signoff: $* failed"; echo $* >> $(SIGNOFF_FAILED); }

$(addprefix signoff-check-,$(PROJECT_CHECKS_all)): signoff-check-%:
	@echo "signoff: $*"
	@$(MAKE) --no-print-directory $* || { echo "signoff: $* failed"; echo $* >> $(SIGNOFF_FAILED); }

signoff:
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory $(SIGNOFF_BUILD) || echo build >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) --output-sync=target $(addprefix signoff-run-,$(SIGNOFF_RUNS))
	@$(MAKE) --no-print-directory -j $(SIGNOFF_CHECKS_PARALLEL) --output-sync=target $(addprefix signoff-check-,$(PROJECT_CHECKS))
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: every level passed"

# Continuous integration
# Each step runs even when an earlier one failed, so that one landing shows
# every fault. The bev_grid placement and the floorplan check come from
# flow/layout.mk.
# The top's mutants and coverage are drawn over the RTL of every level, so CI
# runs them there alone to stay near 20 minutes. The checks of the release
# 1.1 to 1.4 revisions run on their patched copies, so that a change to the
# base that breaks a patch fails here. The speed lane and grid are the area
# lane and grid, RTL and bench, at 833 ps, and their copy is made from the
# area copy, so CI runs their checks in place of the area lane's and grid's.
CI_LEVELS := $(LEVELS) bev_lane_fix struma_bev_fix bev_lane_lp bev_grid_lp struma_bev_lp struma_bev_area \
	bev_lane_speed bev_grid_speed struma_bev_speed
CI_SIGNOFF_CHECKS ?= lock,design,bench
CI_SIGNOFF_CHECKS_struma_bev ?= lock,design,bench,mutants,coverage
CI_PLACE_TARGET ?= ci-grid-place
CI_PLACED_NETLIST ?= build/bev_grid/layout/6_place.v
CI_FLOORPLAN_CHECK ?= floorplan-check-bev_grid

.PHONY: $(foreach level,$(CI_LEVELS),ci-signoff-$(level)) ci-equivalence

ci-signoff-bev_lane_fix ci-signoff-struma_bev_fix: fix-sources
ci-signoff-bev_lane_lp ci-signoff-bev_grid_lp ci-signoff-struma_bev_lp: lp-sources
ci-signoff-bev_lane_area ci-signoff-bev_grid_area ci-signoff-struma_bev_area: area-sources
ci-signoff-bev_lane_speed ci-signoff-bev_grid_speed ci-signoff-struma_bev_speed: speed-sources

$(addprefix ci-signoff-,$(CI_LEVELS)): ci-signoff-%:
	signoff run signoff/$*.toml -j $(CI_SIGNOFF_JOBS) --only $(or $(CI_SIGNOFF_CHECKS_$*),$(CI_SIGNOFF_CHECKS)) --out build/signoff/$*.ci

ci-equivalence:
	$(MAKE) --no-print-directory equivalence-bev_grid EQ_NETLIST_bev_grid=$(CI_PLACED_NETLIST) EQ_ROOT=$(realpath build)/equivalence/placed

# Run every step side by side, the grid's placement and the top's mutants
# first, since the steps that read the placed grid wait for it. Those run in
# a make of their own, which finds the placed DEF that the early run takes.
# A failed step does not stop the others (-k).
CI_JOBS ?= 4
CI_SIGNOFF_JOBS ?= 4
CI_AFTER_PLACE = ci-equivalence early-bev_grid $(CI_FLOORPLAN_CHECK)
CI_STEPS = $(CI_PLACE_TARGET) ci-signoff-struma_bev $(addprefix ci-after-place-,$(CI_AFTER_PLACE)) \
	$(foreach level,$(filter-out struma_bev,$(CI_LEVELS)),ci-signoff-$(level)) early-bev_lane early-struma_bev \
	stack-range stack-range-fault census-test check-speed-stall-fault

.PHONY: $(addprefix ci-after-place-,$(CI_AFTER_PLACE))
$(addprefix ci-after-place-,$(CI_AFTER_PLACE)): ci-after-place-%: $(CI_PLACE_TARGET)
	$(MAKE) --no-print-directory $* SYNTH_THREADS=4 LAYOUT_THREADS=4

test:
	@echo "test: $(CI_STEPS)"; \
	if $(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target $(CI_STEPS) SYNTH_THREADS=4 LAYOUT_THREADS=4; then \
		echo "test: every step passed"; \
	else echo "test: FAIL, see the steps above"; exit 1; fi

# Project tests outside sign-off
# Top stacking over every partition height that the sizing can give
.PHONY: stack-range stack-range-fault
stack-range:
	tclsh tests/floorplan/stack_range.tcl

stack-range-fault:
	@if STACK_CHANNEL=10.15 tclsh tests/floorplan/stack_range.tcl > build/stack_range_fault.log 2>&1; then \
		echo "stack-range-fault: a 10.15 um channel passed"; exit 1; fi
	@echo "stack-range-fault: $$(tail -1 build/stack_range_fault.log)"

.PHONY: check-reset-x check-latency check-units
check-reset-x:
	bash tests/xcheck/run.sh

check-latency:
	bash tests/latency/run.sh

check-units:
	bash tests/unit/lane/run.sh
	bash tests/unit/grid/run.sh
	bash tests/unit/top/run.sh
