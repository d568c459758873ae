# Layout stages: floorplan, power grid, scan, placement, abstracts, pictures
#
# LAYOUT_EXE comes from tools/tools.mk. Each stage keeps a .sha of its
# inputs, rewritten only when their content changes, and reruns only then.

LAYOUT_THREADS ?= 8
LAYOUT_CPUS ?= 0-7
LAYOUT_CORNERS := SS FF TT
LAYOUT_PARTITIONS := bev_lane bev_grid
LAYOUT_LEVELS := bev_lane bev_grid struma_bev
PICTURE_EXE ?= openroad

layout_dir = build/$(1)/layout
layout_sdc = constraints/$(1)_func.sdc constraints/$(1)_common.sdc
partition_views = $(foreach partition,$(LAYOUT_PARTITIONS),build/$(partition)/layout/abstract.sha)
routed_views = $(foreach partition,$(LAYOUT_PARTITIONS),build/$(partition)/layout/routed/abstract.sha)
# Every stage of the top reads the partitions' timing views, so a change of
# their content redoes the stage even where the floorplan comes out the same.
# TOP_PLACED_VIEWS=1 lays the top out up to placement on the partitions'
# placed views, to judge its own paths before the partitions are routed.
top_place_views = $(if $(TOP_PLACED_VIEWS),$(partition_views),$(routed_views))
top_views = $(if $(filter struma_bev,$*),$(top_place_views))

# Rewrite a stamp only when the hash of the named files, and of the settings
# given as a third argument, changes. The
# temporary file is the shell's own, so that two makes can stamp at once.
define layout_stamp
	@mkdir -p $(dir $(1))
	@temp=$(1).new.$$$$; { cat $(2) | sha256sum; $(if $(3),printf '%s\n' '$(3)' | sha256sum;) } > $$temp; \
		if cmp -s $$temp $(1); then rm $$temp; else mv $$temp $(1); echo "layout: $(1) changed"; fi
endef

# Run one layout script for a level: level, script, extra environment
define run_layout
	@echo "layout: $(1) $(2)"
	@cd $(call layout_dir,$(1)) && env LEVEL=$(1) BUILD_DIR=$(abspath build) \
		LAYOUT_DIR=$(abspath $(call layout_dir,$(1))) \
		NETLIST=$(abspath build/$(1)/synth/synth.v) \
		SDC=$(abspath constraints/$(1)_func.sdc) \
		THREADS=$(LAYOUT_THREADS) $(LAYOUT_ENV) $(3) $(if $(PIN_PLACEMENT_DIR),PIN_PLACEMENT=$(abspath $(PIN_PLACEMENT_DIR))/$(1).tcl) \
		$(if $(PIN_PLACEMENT_MOVE),PIN_PLACEMENT_DIE=$(abspath $(PIN_PLACEMENT_DIR))/$(1).die) $(if $(TOP_STACK),TOP_STACK=$(TOP_STACK)) \
		$(if $(TOP_EAST_STRIP),TOP_EAST_STRIP=$(TOP_EAST_STRIP)) \
		$(if $(filter struma_bev,$(1)),$(if $(TOP_SCAN_CLOCK_PENALTY),SCAN_CLOCK_PENALTY=$(TOP_SCAN_CLOCK_PENALTY))) \
		$(if $(TOP_GRID_HOLD_MARGIN),TOP_GRID_HOLD_MARGIN=$(TOP_GRID_HOLD_MARGIN)) \
		$(if $(CLOCK_GATE_COPIES),CLOCK_GATE_COPIES=$(CLOCK_GATE_COPIES)) $(if $(PORT_HOLD_PADS),PORT_HOLD_PADS='$(PORT_HOLD_PADS)') \
		$(if $(GRID_PAIR_GAP),GRID_PAIR_GAP=$(GRID_PAIR_GAP)) $(if $(OUTPUT_PORT_BUFFERS),OUTPUT_PORT_BUFFERS=1) \
		$(if $(MACRO_GATE_CELL),MACRO_GATE_CELL=$(MACRO_GATE_CELL)) \
		$(if $(ROUTE_SETUP_MARGIN),ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN)) $(if $(PORT_BUDGETS_ON_WIRES),PORT_BUDGETS_ON_WIRES=1) \
		$(if $(ROUTE_HOLD_MARGIN),ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN)) \
		$(if $(PARTITION_HOLD_DELAY_CELLS),PARTITION_HOLD_DELAY_CELLS='$(PARTITION_HOLD_DELAY_CELLS)') \
		taskset -c $(LAYOUT_CPUS) $(LAYOUT_EXE) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2).log $(abspath flow/$(2).tcl) > /dev/null 2>&1 \
		|| { tail -20 $(abspath $(call layout_dir,$(1)))/$(2).log; exit 1; }
endef

.PHONY: LAYOUT_FORCE
LAYOUT_FORCE:

.PRECIOUS: build/%/layout/1_floorplan.sha build/%/layout/2_power.sha build/%/layout/3_scan_swap.sha \
	build/%/layout/4_global_place.sha build/%/layout/5_scan_stitch.sha build/%/layout/6_place.sha \
	build/%/layout/1_floorplan.odb build/%/layout/2_power.odb build/%/layout/3_scan_swap.odb \
	build/%/layout/4_global_place.odb build/%/layout/5_scan_stitch.odb build/%/layout/6_place.odb \
	build/%/layout/abstract.sha

# Floorplan: die, macros and pins
# With PIN_PLACEMENT_DIR set, a level takes its pins from LEVEL.tcl there
# (one shape a line) in place of placing them, and with PIN_PLACEMENT_MOVE
# set as well, moves them with their edges from the die in LEVEL.die there.
# TOP_STACK=south stacks the top's rows from the south edge, and
# GRID_PAIR_GAP (um) sets the grid's pair gaps, which the lanes' width follows,
# and TOP_EAST_STRIP (um) the width of the top's east strip.
build/%/layout/1_floorplan.sha: build/%/synth/synth.v LAYOUT_FORCE
	$(call layout_stamp,$@,$< $(call layout_sdc,$*) flow/kit.tcl tools/layout_hooks.tcl flow/floorplan.tcl flow/$*.tcl \
		$(if $(filter struma_bev,$*),$(top_place_views)) $(if $(PIN_PLACEMENT_DIR),$(PIN_PLACEMENT_DIR)/$*.tcl) \
		$(if $(PIN_PLACEMENT_MOVE),$(PIN_PLACEMENT_DIR)/$*.die) $(if $(TOP_STACK),$(if $(filter struma_bev,$*),flow/top_stack.tcl)),$(if $(TOP_STACK),top stack $(TOP_STACK))$(if $(GRID_PAIR_GAP), pair gap $(GRID_PAIR_GAP))$(if $(TOP_EAST_STRIP), east strip $(TOP_EAST_STRIP)))

build/struma_bev/layout/1_floorplan.sha: $(top_place_views)

build/%/layout/1_floorplan.odb: build/%/layout/1_floorplan.sha
	$(call run_layout,$*,floorplan)

# Taps and power grid
build/%/layout/2_power.sha: build/%/layout/1_floorplan.odb LAYOUT_FORCE
	$(call layout_stamp,$@,$< $(call layout_sdc,$*) flow/kit.tcl tools/layout_hooks.tcl flow/power.tcl \
		$(if $(filter struma_bev,$*),flow/power_top.tcl $(top_place_views),flow/power_partition.tcl))

build/%/layout/2_power.odb: build/%/layout/2_power.sha
	$(call run_layout,$*,power)

# Scan flop swap
build/%/layout/3_scan_swap.sha: build/%/layout/2_power.odb LAYOUT_FORCE
	$(call layout_stamp,$@,$< $(call layout_sdc,$*) flow/kit.tcl tools/layout_hooks.tcl flow/scan_swap.tcl $(top_views))

build/%/layout/3_scan_swap.odb: build/%/layout/3_scan_swap.sha
	$(call run_layout,$*,scan_swap)

# Global placement
build/%/layout/4_global_place.sha: build/%/layout/3_scan_swap.odb LAYOUT_FORCE
	$(call layout_stamp,$@,$< $(call layout_sdc,$*) flow/kit.tcl tools/layout_hooks.tcl flow/global_place.tcl $(top_views))

build/%/layout/4_global_place.odb: build/%/layout/4_global_place.sha
	$(call run_layout,$*,global_place)

# Scan stitching by location
# TOP_SCAN_CLOCK_PENALTY (um) keeps the top's chains on one clock net where
# it can (flow/scan_stitch.tcl)
build/%/layout/5_scan_stitch.sha: build/%/layout/4_global_place.odb LAYOUT_FORCE
	$(call layout_stamp,$@,$< $(call layout_sdc,$*) flow/kit.tcl tools/layout_hooks.tcl flow/scan_stitch.tcl $(top_views),$(if $(filter struma_bev,$*),$(if $(TOP_SCAN_CLOCK_PENALTY),scan clock penalty $(TOP_SCAN_CLOCK_PENALTY))))

build/%/layout/5_scan_stitch.odb: build/%/layout/5_scan_stitch.sha
	$(call run_layout,$*,scan_stitch)

# Repair, detailed placement and the timing report
build/%/layout/6_place.sha: build/%/layout/5_scan_stitch.odb LAYOUT_FORCE
	$(call layout_stamp,$@,$< $(call layout_sdc,$*) flow/kit.tcl tools/layout_hooks.tcl flow/detail_place.tcl $(top_views))

build/%/layout/6_place.odb: build/%/layout/6_place.sha
	$(call run_layout,$*,detail_place)

# Abstracts of a placed partition: one LEF, and a timing view per corner,
# each written in a session with only that corner loaded
build/%/layout/abstract.sha: build/%/layout/6_place.odb LAYOUT_FORCE
	$(call layout_stamp,$@.inputs,$< $(call layout_sdc,$*) flow/kit.tcl tools/layout_hooks.tcl flow/abstract.tcl)
	@if [ ! -f $@ ] || [ $@.inputs -nt $@ ]; then \
		$(MAKE) --no-print-directory abstract-views-$* || exit 1; \
		cat build/$*/layout/$*.lef $(foreach corner,$(LAYOUT_CORNERS),build/$*/layout/$*_$(corner).lib) | sha256sum > $@.new; \
		if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi; \
	fi

abstract-views-%: LAYOUT_FORCE
	$(call run_layout,$*,abstract,CORNER=SS SDC_NO_DRIVERS=1)
	$(call run_layout,$*,abstract,CORNER=FF SDC_NO_DRIVERS=1)
	$(call run_layout,$*,abstract,CORNER=TT SDC_NO_DRIVERS=1)

# Clock tree and repair at the slow and fast corners
# CLOCK_TREE_SCRIPT names the tree script of a revision (flow/NAME.tcl).
# CLOCK_GATE_COPIES=1 gives a partition's clock gates copies as the top's,
# PORT_HOLD_PADS names input ports to pad for hold once, ahead of their
# registers, OUTPUT_PORT_BUFFERS=1 buffers a partition's output ports that
# share their net, and MACRO_GATE_CELL sizes the macro gates and puts them at
# the leaf buffers they hang beside (flow/clock_tree_lp.tcl).
# PARTITION_HOLD_DELAY_CELLS names the partitions whose hold repair may use
# the delay cells, here and in the route stage.
CLOCK_TREE_SCRIPT ?= clock_tree
.PRECIOUS: build/%/layout/7_cts.sha build/%/layout/7_cts.odb build/%/layout/8_route.sha build/%/layout/8_route.odb \
	build/%/layout/9_final.sha build/%/layout/final.odb
build/%/layout/7_cts.sha: build/%/layout/6_place.odb LAYOUT_FORCE
	$(call layout_stamp,$@,$< $(call layout_sdc,$*) flow/kit.tcl tools/layout_hooks.tcl flow/$(CLOCK_TREE_SCRIPT).tcl \
		$(if $(filter struma_bev,$*),flow/clock_top.tcl flow/clock_top_gates.tcl $(routed_views),$(if $(CLOCK_GATE_COPIES),flow/clock_top_gates.tcl)),$(if $(CLOCK_GATE_COPIES),gate copies)$(if $(PORT_HOLD_PADS), port pads $(PORT_HOLD_PADS))$(if $(OUTPUT_PORT_BUFFERS), output buffers)$(if $(MACRO_GATE_CELL), macro gate cell $(MACRO_GATE_CELL))$(if $(PARTITION_HOLD_DELAY_CELLS), hold delay cells $(PARTITION_HOLD_DELAY_CELLS)))

# The top is laid out on the partitions' routed views from its floorplan on.
# Every stage of the top sets this itself, because a stage built on the way
# to another would otherwise take that one's setting.
build/struma_bev/layout/7_cts.sha: $(routed_views)
build/struma_bev/layout/%.odb: LAYOUT_ENV = $(if $(TOP_PLACED_VIEWS),,ROUTED_VIEWS=1)

build/%/layout/7_cts.odb: build/%/layout/7_cts.sha
	$(call run_layout,$*,$(CLOCK_TREE_SCRIPT))

# Global route, repair on it, detailed route and fill
# ROUTE_SETUP_MARGIN (ps) sets the setup margin of the repair on extracted
# wires, 0 when empty, and ROUTE_HOLD_MARGIN (ps) a partition's hold margin
# there, 6 when empty. PORT_BUDGETS_ON_WIRES=1 chooses the port budgets'
# reference register on the stage's wires (flow/kit.tcl).
build/%/layout/8_route.sha: build/%/layout/7_cts.odb LAYOUT_FORCE
	$(call layout_stamp,$@,$< $(call layout_sdc,$*) flow/kit.tcl tools/layout_hooks.tcl flow/route.tcl \
		$(if $(filter struma_bev,$*),flow/route_top_ports.tcl flow/route_top_hold.tcl),$(if $(ROUTE_SETUP_MARGIN),route setup margin $(ROUTE_SETUP_MARGIN))$(if $(PORT_BUDGETS_ON_WIRES), port budgets on wires)$(if $(TOP_GRID_HOLD_MARGIN), grid hold margin $(TOP_GRID_HOLD_MARGIN))$(if $(ROUTE_HOLD_MARGIN), route hold margin $(ROUTE_HOLD_MARGIN))$(if $(PARTITION_HOLD_DELAY_CELLS), hold delay cells $(PARTITION_HOLD_DELAY_CELLS)))

build/%/layout/8_route.odb: build/%/layout/8_route.sha
	$(call run_layout,$*,route)

# Final database, DEF and netlist, timing on extracted parasitics, GDS. A
# failed merge removes final.odb, so that the next run merges again.
build/%/layout/9_final.sha: build/%/layout/8_route.odb LAYOUT_FORCE
	$(call layout_stamp,$@,$< $(call layout_sdc,$*) flow/kit.tcl tools/layout_hooks.tcl flow/final.tcl flow/merge_gds.py \
		$(if $(filter struma_bev,$*),$(foreach partition,$(LAYOUT_PARTITIONS),build/$(partition)/layout/final.gds)),$(if $(PORT_BUDGETS_ON_WIRES),port budgets on wires))

build/%/layout/final.odb: build/%/layout/9_final.sha
	$(call run_layout,$*,final)
	@echo "layout: $* GDS"
	@cd $(call layout_dir,$*) && env LEVEL=$* BUILD_DIR=$(abspath build) LAYOUT_DIR=$(abspath $(call layout_dir,$*)) \
		$(GDS_MERGE_EXE) -zz -r $(abspath flow/merge_gds.py) > merge_gds.log 2>&1 \
		|| { tail -20 $(abspath $(call layout_dir,$*))/merge_gds.log; rm -f $(abspath $@); exit 1; }
	@grep '^merge_gds:' $(call layout_dir,$*)/merge_gds.log

GDS_MERGE_EXE ?= klayout

# Routed abstracts, one session a corner, in routed/ beside the placed ones.
# With ABSTRACT_PARASITICS_<level> set to a sign-off run's parasitics folder,
# the views are timed on that run's extraction of the same layout.
build/%/layout/routed/abstract.sha: build/%/layout/final.odb LAYOUT_FORCE
	$(call layout_stamp,$@.inputs,$< $(call layout_sdc,$*) flow/kit.tcl tools/layout_hooks.tcl flow/abstract.tcl \
		$(if $(ABSTRACT_PARASITICS_$*),$(foreach corner,$(LAYOUT_CORNERS),$(ABSTRACT_PARASITICS_$*)/$(corner).spef)))
	@if [ ! -f $@ ] || [ $@.inputs -nt $@ ]; then \
		$(MAKE) --no-print-directory routed-views-$* || exit 1; \
		cat build/$*/layout/routed/$*.lef $(foreach corner,$(LAYOUT_CORNERS),build/$*/layout/routed/$*_$(corner).lib) | sha256sum > $@.new; \
		if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi; \
	fi

routed-views-%: LAYOUT_FORCE
	$(call run_layout,$*,abstract,CORNER=SS SDC_NO_DRIVERS=1 ABSTRACT_STAGE=final $(routed_view_env))
	$(call run_layout,$*,abstract,CORNER=FF SDC_NO_DRIVERS=1 ABSTRACT_STAGE=final $(routed_view_env))
	$(call run_layout,$*,abstract,CORNER=TT SDC_NO_DRIVERS=1 ABSTRACT_STAGE=final $(routed_view_env))

routed_view_env = $(if $(ABSTRACT_PARASITICS_$*),ABSTRACT_PARASITICS=$(abspath $(ABSTRACT_PARASITICS_$*)))

.PHONY: $(foreach level,$(LAYOUT_LEVELS),cts-$(level) final-$(level)) \
	$(foreach level,$(LAYOUT_PARTITIONS),routed-abstract-$(level))
$(foreach level,$(LAYOUT_LEVELS),cts-$(level)): cts-%: build/%/layout/7_cts.odb
$(foreach level,$(LAYOUT_LEVELS),final-$(level)): final-%: build/%/layout/final.odb
$(foreach level,$(LAYOUT_PARTITIONS),routed-abstract-$(level)): routed-abstract-%: build/%/layout/routed/abstract.sha

# Picture of the placed level
build/%/layout/6_place.png: build/%/layout/6_place.odb
	@echo "layout: $* picture"
	@cd $(call layout_dir,$*) && env LEVEL=$* BUILD_DIR=$(abspath build) PICTURE_DEF=$(abspath build/$*/layout/6_place.def) PICTURE_PNG=$(abspath build/$*/layout/6_place.png) \
		QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_splash -threads $(LAYOUT_THREADS) $(abspath flow/picture.tcl) > picture.log 2>&1 \
		|| { tail -20 $(call layout_dir,$*)/picture.log; exit 1; }

# Global route of a placed level, and the congestion map of the grid
.PRECIOUS: build/%/layout/7_global_route.sha build/%/layout/7_global_route.odb
build/%/layout/7_global_route.sha: build/%/layout/6_place.odb LAYOUT_FORCE
	$(call layout_stamp,$@,$< $(call layout_sdc,$*) flow/kit.tcl tools/layout_hooks.tcl flow/global_route.tcl)

build/%/layout/7_global_route.odb: build/%/layout/7_global_route.sha
	$(call run_layout,$*,global_route)

build/%/layout/7_congestion.png: build/%/layout/7_global_route.odb
	@echo "layout: $* congestion map"
	@cd $(call layout_dir,$*) && env LEVEL=$* PICTURE_DEF=$(abspath build/$*/layout/6_place.def) PICTURE_PNG=$(abspath $@) \
		QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_splash -threads $(LAYOUT_THREADS) $(abspath flow/congestion.tcl) > congestion.log 2>&1 \
		|| { tail -20 $(call layout_dir,$*)/congestion.log; exit 1; }

# Pictures of the routed top and of the congestion of the grid after the
# clock tree and repair, copied into the documents
build/struma_bev/layout/final.png: build/struma_bev/layout/final.odb
	@echo "layout: struma_bev routed picture"
	@cd $(call layout_dir,struma_bev) && env LEVEL=struma_bev BUILD_DIR=$(abspath build) ROUTED_VIEWS=1 PICTURE_RESOLUTION=0.4 \
		PICTURE_DEF=$(abspath build/struma_bev/layout/final.def) PICTURE_PNG=$(abspath $@) \
		QT_QPA_PLATFORM=offscreen taskset -c $(LAYOUT_CPUS) $(PICTURE_EXE) -exit -no_splash -threads $(LAYOUT_THREADS) $(abspath flow/picture.tcl) > final_picture.log 2>&1 \
		|| { tail -20 $(abspath $(call layout_dir,struma_bev))/final_picture.log; exit 1; }

build/bev_grid/layout/8_congestion.png: build/bev_grid/layout/8_route.odb
	@echo "layout: bev_grid congestion map after the clock tree"
	@cd $(call layout_dir,bev_grid) && env LEVEL=bev_grid PICTURE_DEF=$(abspath build/bev_grid/layout/8_global_route.def) PICTURE_PNG=$(abspath $@) \
		QT_QPA_PLATFORM=offscreen taskset -c $(LAYOUT_CPUS) $(PICTURE_EXE) -exit -no_splash -threads $(LAYOUT_THREADS) $(abspath flow/congestion.tcl) > congestion_routed.log 2>&1 \
		|| { tail -20 $(abspath $(call layout_dir,bev_grid))/congestion_routed.log; exit 1; }

.PHONY: layout-images
layout-images: build/struma_bev/layout/final.png build/bev_grid/layout/8_congestion.png
	@mkdir -p doc/images
	cp build/struma_bev/layout/final.png doc/images/routed_top.png
	cp build/bev_grid/layout/8_congestion.png doc/images/grid_congestion.png

.PHONY: route-bev_grid congestion-bev_grid
route-bev_grid: build/bev_grid/layout/7_global_route.odb
congestion-bev_grid: build/bev_grid/layout/7_congestion.png

GRID_FAULT_DIR = $(abspath build/bev_grid/layout/fault)

# Targets per level
.PHONY: $(foreach level,$(LAYOUT_LEVELS),floorplan-$(level) place-$(level) picture-$(level) floorplan-check-$(level)) \
	$(foreach level,$(LAYOUT_PARTITIONS),abstract-$(level)) floorplan-check floorplan-check-fault ci-grid-place ci-grid-place-fault

$(foreach level,$(LAYOUT_LEVELS),floorplan-$(level)): floorplan-%: build/%/layout/2_power.odb
$(foreach level,$(LAYOUT_LEVELS),place-$(level)): place-%: build/%/layout/6_place.odb
$(foreach level,$(LAYOUT_PARTITIONS),abstract-$(level)): abstract-%: build/%/layout/abstract.sha
$(foreach level,$(LAYOUT_LEVELS),picture-$(level)): picture-%: build/%/layout/6_place.png

# Floorplan and scan targets of a placed level
$(foreach level,$(LAYOUT_LEVELS),floorplan-check-$(level)): floorplan-check-%: build/%/layout/6_place.odb
	@echo "floorplan-check: $*"
	@env LEVEL=$* FLOW_DIR=$(abspath flow) BUILD_DIR=$(abspath build) DEF=$(abspath build/$*/layout/6_place.def) \
		$(LAYOUT_EXE) -exit -no_splash -threads $(LAYOUT_THREADS) tests/floorplan/check_floorplan.tcl 2>&1 | grep -v '^read '; \
		exit $${PIPESTATUS[0]}

FLOORPLAN_CHECK_LEVELS ?= $(LAYOUT_LEVELS)
floorplan-check:
	@failed=""; \
	for level in $(FLOORPLAN_CHECK_LEVELS); do \
		$(MAKE) --no-print-directory floorplan-check-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "floorplan-check: failed:$$failed"; exit 1; fi

# The check must fail on each fault: a macro turned from its floorplan (by an
# edit of the DEF), and the faults that tests/floorplan/inject_fault.tcl makes
FLOORPLAN_FAULTS := utilization keep_outs pin_sides scan_chains routing_layers
floorplan-check-fault: build/bev_grid/layout/6_place.odb
	@mkdir -p $(GRID_FAULT_DIR)/macro_orientation $(foreach fault,$(FLOORPLAN_FAULTS),$(GRID_FAULT_DIR)/$(fault))
	@awk '/fakeregfile_128x64/ && !done { sub(/ FN ;/, " N ;"); done = 1 } { print }' \
		build/bev_grid/layout/6_place.def > $(GRID_FAULT_DIR)/macro_orientation/6_place.def
	@if cmp -s build/bev_grid/layout/6_place.def $(GRID_FAULT_DIR)/macro_orientation/6_place.def; then \
		echo "floorplan-check-fault: no macro was turned"; exit 1; fi
	@for fault in $(FLOORPLAN_FAULTS); do \
		env LEVEL=bev_grid BUILD_DIR=$(abspath build) LAYOUT_DIR=$(abspath build/bev_grid/layout) FLOW_DIR=$(abspath flow) \
			SDC=$(abspath constraints/bev_grid_func.sdc) FAULT=$$fault FAULT_DIR=$(GRID_FAULT_DIR)/$$fault \
			$(LAYOUT_EXE) -exit -no_splash -threads $(LAYOUT_THREADS) tests/floorplan/inject_fault.tcl > $(GRID_FAULT_DIR)/$$fault/inject.log 2>&1 \
			|| { tail -5 $(GRID_FAULT_DIR)/$$fault/inject.log; exit 1; }; \
	done
	@failed=""; \
	for fault in macro_orientation $(FLOORPLAN_FAULTS); do \
		log=$(GRID_FAULT_DIR)/$$fault/check.log; \
		env LEVEL=bev_grid FLOW_DIR=$(abspath flow) BUILD_DIR=$(abspath build) DEF=$(GRID_FAULT_DIR)/$$fault/6_place.def \
			$(LAYOUT_EXE) -exit -no_splash -threads $(LAYOUT_THREADS) tests/floorplan/check_floorplan.tcl > $$log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -q "^FAIL $$fault" $$log; then \
			echo "floorplan-check-fault: $$fault found: $$(grep -A1 "^FAIL $$fault" $$log | tail -1 | sed 's/^ *//')"; \
		else echo "floorplan-check-fault: $$fault NOT found (exit $$status)"; failed="$$failed $$fault"; fi; \
	done; \
	if [ -n "$$failed" ]; then exit 1; fi

# Continuous integration: bev_grid placed from its netlist, then held to its
# constraints, macro rules and supplies
ci-grid-place: build/bev_grid/layout/6_place.odb
	@echo "ci-grid-place: checks"
	@cd $(call layout_dir,bev_grid) && env LEVEL=bev_grid BUILD_DIR=$(abspath build) \
		LAYOUT_DIR=$(abspath $(call layout_dir,bev_grid)) SDC=$(abspath constraints/bev_grid_func.sdc) \
		$(LAYOUT_EXE) -exit -no_splash -threads $(LAYOUT_THREADS) -log ci_checks.log $(abspath flow/ci_checks.tcl) > /dev/null 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|  )|passed, ' ci_checks.log; exit $$status

# Each check of ci-grid-place must fail on its own fault: a query that
# matches nothing, ports without delays, a macro moved onto its
# neighbour and a flop taken off VDD
ci-grid-place-fault: build/bev_grid/layout/6_place.odb
	@mkdir -p $(foreach fault,sdc_matches constrained macro_placement supplies,$(GRID_FAULT_DIR)/$(fault))
	@printf '%s\n' "source $(abspath constraints/bev_grid_func.sdc)" "set_max_delay 500 -to [get_pins no_such_cell/D]" \
		> $(GRID_FAULT_DIR)/sdc_matches/func.sdc
	@printf '%s\n' "create_clock -name core_clk -period 1000 [get_ports clk]" "set_case_analysis 0 [get_ports scan_en]" \
		> $(GRID_FAULT_DIR)/constrained/func.sdc
	@cp build/bev_grid/layout/6_place.odb $(GRID_FAULT_DIR)/sdc_matches/
	@cp build/bev_grid/layout/6_place.odb $(GRID_FAULT_DIR)/constrained/
	@for fault in macro supply; do \
		dir=$(GRID_FAULT_DIR)/$$( [ $$fault = macro ] && echo macro_placement || echo supplies ); \
		echo "source $(abspath constraints/bev_grid_func.sdc)" > $$dir/func.sdc; \
		env LEVEL=bev_grid BUILD_DIR=$(abspath build) LAYOUT_DIR=$(abspath build/bev_grid/layout) FLOW_DIR=$(abspath flow) \
			SDC=$(abspath constraints/bev_grid_func.sdc) FAULT=$$fault FAULT_DIR=$$dir \
			$(LAYOUT_EXE) -exit -no_splash -threads $(LAYOUT_THREADS) tests/floorplan/inject_fault.tcl > $$dir/inject.log 2>&1 \
			|| { tail -5 $$dir/inject.log; exit 1; }; \
	done
	@failed=""; \
	for fault in sdc_matches constrained macro_placement supplies; do \
		dir=$(GRID_FAULT_DIR)/$$fault; \
		(cd $$dir && env LEVEL=bev_grid BUILD_DIR=$(abspath build) LAYOUT_DIR=$$dir SDC=$$dir/func.sdc \
			$(LAYOUT_EXE) -exit -no_splash -threads $(LAYOUT_THREADS) -log ci_checks.log $(abspath flow/ci_checks.tcl) > /dev/null 2>&1); \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -q "^FAIL $$fault" $$dir/ci_checks.log; then \
			echo "ci-grid-place-fault: $$fault found"; \
		else echo "ci-grid-place-fault: $$fault NOT found (exit $$status)"; failed="$$failed $$fault"; fi; \
	done; \
	if [ -n "$$failed" ]; then exit 1; fi

# Paths of a placed level below PATH_CLASS_SLACK (ps, 0 when empty) grouped
# by the units they start and end in (6_place_classes.rpt beside the
# database). The top is read on the views it was placed on.
.PHONY: path-classes $(foreach level,$(LAYOUT_LEVELS),path-classes-$(level))
path-classes: $(foreach level,$(LAYOUT_LEVELS),$(if $(wildcard build/$(level)/layout/6_place.odb),path-classes-$(level)))

$(foreach level,$(LAYOUT_LEVELS),path-classes-$(level)): path-classes-%:
	@test -f build/$*/layout/6_place.odb || { echo "path-classes: $* is not placed"; exit 1; }
	$(call run_layout,$*,path_classes,$(if $(PATH_CLASS_SLACK),PATH_CLASS_SLACK=$(PATH_CLASS_SLACK)) \
		$(if $(filter struma_bev,$*),$(if $(TOP_PLACED_VIEWS),,ROUTED_VIEWS=1)))
	@grep '^all classes' build/$*/layout/6_place_classes.rpt
