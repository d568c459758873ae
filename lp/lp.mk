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
LP_CPUS ?= $(LAYOUT_CPUS)

# Patched copy of the sources
.PRECIOUS: $(LP_ROOT)/src.sha
$(LP_ROOT)/src.sha: $(FIX_SRC)/.applied ECO_FORCE
	$(call eco_stamp,$@,build/fix/src.sha $(LP_PATCHES))

$(LP_ROOT)/.applied: $(LP_ROOT)/src.sha
	@rm -rf $(addprefix $(LP_ROOT)/,$(LP_COPIED) $(LP_LINKED))
	@mkdir -p $(LP_BUILD)
	@$(foreach folder,$(LP_COPIED),cp -r $(FIX_SRC)/$(folder) $(LP_ROOT)/;)
	@$(foreach item,$(LP_LINKED),ln -s $(abspath $(item)) $(LP_ROOT)/$(item);)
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
	LAYOUT_THREADS=$(LP_THREADS) LAYOUT_CPUS=$(LP_CPUS) ECO_THREADS=$(LP_THREADS) ECO_CPUS=$(LP_CPUS) \
	$(foreach level,bev_lane bev_grid struma_bev,ECO_PARASITICS_$(level)=$(abspath build/signoff/$(level)_lp/parasitics))

.PHONY: lp-synth lp-lane lp-grid lp-top lp-layout lp-eco-lane lp-eco-grid lp-eco-top lp-eco
lp-synth: lp-sources
	$(LP_MAKE) synth

lp-lane: lp-sources $(LP_PINS)/bev_lane.tcl
	$(LP_MAKE) build/bev_lane/layout/final.odb build/bev_lane/layout/routed/abstract.sha

lp-grid: lp-sources $(LP_PINS)/bev_grid.tcl
	$(LP_MAKE) build/bev_grid/layout/final.odb build/bev_grid/layout/routed/abstract.sha

lp-top: lp-lane lp-grid $(LP_PINS)/struma_bev.tcl
	$(LP_MAKE) build/struma_bev/layout/final.odb

lp-layout: lp-top

# The ECO of each level repairs on the parasitics of that level's lp run
lp-eco-lane: lp-lane
	$(LP_MAKE) eco-bev_lane

lp-eco-grid: lp-grid
	$(LP_MAKE) eco-bev_grid

lp-eco-top: lp-top lp-eco-lane lp-eco-grid
	$(LP_MAKE) eco-struma_bev

lp-eco: lp-eco-top

# Equivalence of each lp netlist with the lp RTL, and the floorplan check of
# each lp placement
.PHONY: equivalence-lp floorplan-check-lp check-lp-grid
equivalence-lp: lp-sources
	$(LP_MAKE) equivalence

floorplan-check-lp: lp-sources
	$(LP_MAKE) floorplan-check

# Supply nets of each lp_eco level against its lp start
check-lp-grid:
	@failed=""; \
	for level in bev_lane bev_grid struma_bev; do \
		echo "check-lp-grid: $$level"; \
		python3 checks/eco_grid/compare_grid.py $(LP_BUILD)/$$level/layout/final.def $(LP_BUILD)/$$level/eco/final.def \
			|| failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-lp-grid: failed:$$failed"; exit 1; fi

include lp/tests.mk
