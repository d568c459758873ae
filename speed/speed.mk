# Release 1.4: the speed revision (speed) at 1.2 GHz and its hold and
# transition ECO (speed_eco)
#
# The speed sources are the area copy (build/area) with the patches in speed/
# applied. build/speed is a project folder of its own, as build/area is, with
# the speed constraints (speed/constraints) in place of the project's, so that
# every stage from synthesis to the ECO runs at the speed clocks. Sign-off
# runs here, on its outputs.

SPEED_ROOT := build/speed
SPEED_BUILD := $(SPEED_ROOT)/build
SPEED_PATCHES := $(foreach patch,rtl unit bench,$(wildcard speed/$(patch).patch))
SPEED_COPIED := rtl model tb tests
SPEED_LINKED := Makefile tools flow designs eco checks signoff lp area speed
SPEED_THREADS ?= $(LAYOUT_THREADS)
SPEED_CPUS ?= $(LAYOUT_CPUS)

# Patched copy of the sources
.PRECIOUS: $(SPEED_ROOT)/src.sha
$(SPEED_ROOT)/src.sha: $(AREA_ROOT)/.applied ECO_FORCE
	$(call eco_stamp,$@,$(AREA_ROOT)/src.sha $(SPEED_PATCHES))

$(SPEED_ROOT)/.applied: $(SPEED_ROOT)/src.sha
	@rm -rf $(addprefix $(SPEED_ROOT)/,$(SPEED_COPIED) $(SPEED_LINKED) constraints)
	@mkdir -p $(SPEED_BUILD)
	@$(foreach folder,$(SPEED_COPIED),cp -r $(AREA_ROOT)/$(folder) $(SPEED_ROOT)/;)
	@$(foreach item,$(SPEED_LINKED),ln -sfn $(abspath $(item)) $(SPEED_ROOT)/$(item);)
	@ln -sfn $(abspath speed/constraints) $(SPEED_ROOT)/constraints
	@for patch in $(SPEED_PATCHES); do \
		echo "speed: applying $$patch"; \
		patch -d $(SPEED_ROOT) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@touch $@

.PHONY: speed-sources
speed-sources: $(SPEED_ROOT)/.applied

# Pair gaps of the speed grid
SPEED_PAIR_GAP := $(AREA_PAIR_GAP)

# East strip of the speed top (um), for the eight-entry output buffer. At
# 9 um the buffer's 4,617 scan flip-flops, read multiplexer and gates filled
# the strip and spilled 1,672 cells into the channels beside the grid, whose
# global route then overflowed (run 37). At 16 um the buffer takes about 40%
# of the strip.
SPEED_EAST_STRIP := 16

# Step to a flop on another clock net when stitching the top's chains, as
# this many um of wire. The buffer's registers sit behind eight gates,
# interleaved bit by bit, and a chain stitched by distance alone stepped
# between gates' leaves on about 1,400 hops, each a hold path with no logic,
# which the ECO's 10 ps of hold uncertainty then padded (run 38).
SPEED_SCAN_CLOCK_PENALTY := 30

# Input ports padded for hold once, ahead of their registers
SPEED_PORT_HOLD_PADS ?= upd_data* upd_cell*

# Partitions whose hold repair may use the delay cells. The lane's hold
# buffers stay under 8% of its cells without them, and with them its ECO
# swapped 196 delay cells for buffers to meet 100 ps of transition (run 35).
SPEED_HOLD_DELAY_CELLS ?= bev_grid

# Run targets of the speed folder: area's settings, with the speed ECO
# constraints and the parasitics of the speed runs
SPEED_MAKE = $(MAKE) --no-print-directory -C $(SPEED_ROOT) CLOCK_TREE_SCRIPT=clock_tree_lp \
	PIN_PLACEMENT_DIR=$(abspath $(AREA_PINS)) PIN_PLACEMENT_MOVE=1 TOP_STACK=south TOP_EAST_STRIP=$(SPEED_EAST_STRIP) \
	TOP_SCAN_CLOCK_PENALTY=$(SPEED_SCAN_CLOCK_PENALTY) \
	TOP_GRID_HOLD_MARGIN=0 \
	CLOCK_GATE_COPIES=1 PORT_HOLD_PADS='$(SPEED_PORT_HOLD_PADS)' OUTPUT_PORT_BUFFERS=1 MACRO_GATE_CELL=ICGx3_ASAP7_75t_L \
	GRID_PAIR_GAP=$(SPEED_PAIR_GAP) ECO_SDC_DIR=constraints/eco $(if $(SPEED_HOLD_DELAY_CELLS),PARTITION_HOLD_DELAY_CELLS='$(SPEED_HOLD_DELAY_CELLS)') \
	ROUTE_SETUP_MARGIN=$(LP_ROUTE_SETUP_MARGIN) ROUTE_HOLD_MARGIN=$(AREA_ROUTE_HOLD_MARGIN) PORT_BUDGETS_ON_WIRES=1 \
	LAYOUT_THREADS=$(SPEED_THREADS) LAYOUT_CPUS=$(SPEED_CPUS) ECO_THREADS=$(SPEED_THREADS) ECO_CPUS=$(SPEED_CPUS) \
	$(foreach level,bev_lane bev_grid struma_bev,ECO_PARASITICS_$(level)=$(abspath build/signoff/$(level)_speed/parasitics)) \
	$(foreach level,bev_lane bev_grid,ABSTRACT_PARASITICS_$(level)=$(abspath build/signoff/$(level)_speed/parasitics) \
		ECO_ABSTRACT_PARASITICS_$(level)=$(abspath build/signoff/$(level)_speed_eco/parasitics))

.PHONY: speed-synth speed-lane-place speed-grid-place speed-top-place speed-grid-route speed-paths
speed-synth: speed-sources
	$(SPEED_MAKE) synth

speed-lane-place: speed-sources $(AREA_PINS)/bev_lane.tcl
	$(SPEED_MAKE) build/bev_lane/layout/6_place.odb

speed-grid-place: speed-sources $(AREA_PINS)/bev_grid.tcl
	$(SPEED_MAKE) build/bev_grid/layout/6_place.odb

# The top is placed on the partitions' placed views, to judge its own paths
# before the partitions are routed
speed-top-place: speed-sources $(AREA_PINS)/bev_lane.tcl $(AREA_PINS)/bev_grid.tcl $(AREA_PINS)/struma_bev.tcl
	$(SPEED_MAKE) build/bev_lane/layout/abstract.sha build/bev_grid/layout/abstract.sha
	$(SPEED_MAKE) TOP_PLACED_VIEWS=1 build/struma_bev/layout/6_place.odb

# The grid is judged at global route before anything else is laid out
speed-grid-route: speed-sources $(AREA_PINS)/bev_grid.tcl
	$(SPEED_MAKE) build/bev_grid/layout/7_congestion.png

# Worst paths at placement grouped by the units they start and end in
speed-paths:
	$(SPEED_MAKE) path-classes

.PHONY: speed-lane speed-grid speed-top speed-layout speed-eco-lane speed-eco-grid speed-eco-top speed-eco
speed-lane: speed-sources $(AREA_PINS)/bev_lane.tcl
	$(SPEED_MAKE) build/bev_lane/layout/final.odb

speed-grid: speed-sources $(AREA_PINS)/bev_grid.tcl
	$(SPEED_MAKE) build/bev_grid/layout/final.odb

speed-top: speed-lane speed-grid $(AREA_PINS)/struma_bev.tcl
	$(SPEED_MAKE) build/bev_lane/layout/routed/abstract.sha build/bev_grid/layout/routed/abstract.sha \
		build/struma_bev/layout/final.odb

speed-layout: speed-top

# The ECO of each level repairs on the parasitics of that level's speed run
speed-eco-lane: speed-lane
	$(SPEED_MAKE) build/bev_lane/eco/final.odb

speed-eco-grid: speed-grid
	$(SPEED_MAKE) build/bev_grid/eco/final.odb

speed-eco-top: speed-top speed-eco-lane speed-eco-grid
	$(SPEED_MAKE) eco-struma_bev

speed-eco: speed-eco-top
include speed/tests.mk

# Equivalence of each speed netlist with the speed RTL, and the floorplan
# check of each speed placement
.PHONY: equivalence-speed floorplan-check-speed
equivalence-speed: speed-sources
	$(SPEED_MAKE) equivalence

floorplan-check-speed: speed-sources
	$(SPEED_MAKE) floorplan-check

# Pictures of the routed speed top and of the speed grid's congestion after
# the tree, beside the earlier releases' in doc/images
.PHONY: speed-images
speed-images: speed-top
	$(SPEED_MAKE) build/struma_bev/layout/final.png build/bev_grid/layout/8_congestion.png
	@mkdir -p doc/images
	cp $(SPEED_BUILD)/struma_bev/layout/final.png doc/images/routed_top_speed.png
	cp $(SPEED_BUILD)/bev_grid/layout/8_congestion.png doc/images/grid_congestion_speed.png
