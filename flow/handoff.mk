# Hand-off views of every revision

HANDOFF_DIR ?= build/handoff
HANDOFF_ECO_ROOT ?= build
HANDOFF_ECO_SIGNOFF ?= signoff
HANDOFF_REVISIONS := base eco fix fix_eco lp lp_eco area area_eco speed speed_eco
HANDOFF_LEVELS := bev_lane bev_grid struma_bev
HANDOFF_PARTITIONS := bev_lane bev_grid
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Sources of each revision
handoff_final_base = build/$(1)/layout
handoff_final_eco = $(HANDOFF_ECO_ROOT)/$(1)/eco
handoff_signoff_base = signoff/$(1).toml
handoff_signoff_eco = $(HANDOFF_ECO_SIGNOFF)/$(1)_eco.toml

# Release 1.1 changes the lane alone: the grid of fix is the base's and that
# of fix_eco the ECO revision's
handoff_final_fix = $(if $(filter bev_grid,$(1)),build/bev_grid/layout,$(HANDOFF_ECO_ROOT)/$(1)/fix)
handoff_final_fix_eco = $(if $(filter bev_grid,$(1)),$(HANDOFF_ECO_ROOT)/bev_grid/eco,$(HANDOFF_ECO_ROOT)/$(1)/fix_eco)
handoff_signoff_fix = $(if $(filter bev_grid,$(1)),signoff/bev_grid.toml,signoff/$(1)_fix.toml)
handoff_signoff_fix_eco = $(if $(filter bev_grid,$(1)),$(HANDOFF_ECO_SIGNOFF)/bev_grid_eco.toml,$(HANDOFF_ECO_SIGNOFF)/$(1)_fix_eco.toml)
handoff_partition = $(filter $(1),$(HANDOFF_PARTITIONS))

# Release 1.2 lays out every level again in a project folder of its own,
# whose build the checks' list of revisions names. HANDOFF_LP_BUILD is the
# build that holds that folder.
HANDOFF_LP_BUILD ?= build
handoff_final_lp = $(shell python3 checks/revisions.py lp database $(1) --build-dir $(HANDOFF_LP_BUILD))
handoff_final_lp_eco = $(shell python3 checks/revisions.py lp_eco database $(1) --build-dir $(HANDOFF_LP_BUILD))
handoff_signoff_lp = signoff/$(1)_lp.toml
handoff_signoff_lp_eco = signoff/$(1)_lp_eco.toml
handoff_final_area = $(shell python3 checks/revisions.py area database $(1) --build-dir $(HANDOFF_LP_BUILD))
handoff_final_area_eco = $(shell python3 checks/revisions.py area_eco database $(1) --build-dir $(HANDOFF_LP_BUILD))
handoff_signoff_area = signoff/$(1)_area.toml
handoff_signoff_area_eco = signoff/$(1)_area_eco.toml
handoff_final_speed = $(shell python3 checks/revisions.py speed database $(1) --build-dir $(HANDOFF_LP_BUILD))
handoff_final_speed_eco = $(shell python3 checks/revisions.py speed_eco database $(1) --build-dir $(HANDOFF_LP_BUILD))
handoff_signoff_speed = signoff/$(1)_speed.toml
handoff_signoff_speed_eco = signoff/$(1)_speed_eco.toml
handoff_build = $(if $(filter lp lp_eco area area_eco speed speed_eco,$(1)),$(shell python3 checks/revisions.py $(1) build --build-dir $(HANDOFF_LP_BUILD)),build)

# SDC that the speed ECO's constraints source from outside their own folder
handoff_sdc_speed_eco = $(wildcard speed/constraints/*.sdc) eco/aging.sdc

# Files of one level's hand-off folder
handoff_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# Files whose content the views of one level follow: revision, level
handoff_inputs = $(call handoff_final_$(1),$(2))/final.odb $(call handoff_final_$(1),$(2))/final.gds \
	$(call handoff_final_$(1),$(2))/final.v \
	$(if $(call handoff_partition,$(2)),$(foreach view,$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib),$(call handoff_final_$(1),$(2))/routed/$(view)), \
		$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/$(1)/work/$(partition)/views.sha)) \
	$(wildcard constraints/*.sdc) $(handoff_sdc_$(1)) flow/handoff.tcl flow/handoff_modes.py flow/kit.tcl \
	tools/layout_hooks.tcl /opt/signoff/sdc.tcl

.PHONY: hand-off $(addprefix hand-off-,$(HANDOFF_REVISIONS)) hand-off-fault HANDOFF_FORCE
HANDOFF_FORCE:

hand-off: $(foreach revision,$(HANDOFF_REVISIONS),hand-off-$(revision))
$(foreach revision,$(HANDOFF_REVISIONS),hand-off-$(revision)): hand-off-%: $(HANDOFF_DIR)/%/MANIFEST.txt

.PRECIOUS: $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(foreach stamp,inputs views,$(HANDOFF_DIR)/$(revision)/work/$(level)/$(stamp).sha)))

# Stamp the inputs of a level: revision, level, stamp
# A missing input stops the stage here, before any hash is taken.
define handoff_stamp
	@mkdir -p $(dir $(3))
	@echo "hand-off: $(1) $(2): inputs"
	@python3 flow/handoff_modes.py deps $(call handoff_signoff_$(1),$(2)) > $(dir $(3))sdc_inputs.txt
	@for file in $(call handoff_inputs,$(1),$(2)) $$(cat $(dir $(3))sdc_inputs.txt); do \
		test -s $$file || { echo "hand-off: $(1) $(2): missing $$file"; exit 1; }; \
	done
	@{ cat $(call handoff_inputs,$(1),$(2)) $$(cat $(dir $(3))sdc_inputs.txt) | sha256sum; echo "$(1) $(2)"; } > $(3).new
	@if cmp -s $(3).new $(3); then rm $(3).new; else mv $(3).new $(3); echo "hand-off: $(3) changed"; fi
endef

# The base takes the layout's final database and, for a partition, its
# routed views, and the ECO the same from eco/eco.mk. With
# HANDOFF_BUILD_LAYOUT empty, both are taken as they stand and no layout
# stage is checked or run.
HANDOFF_BUILD_LAYOUT ?= 1
handoff_layout = $(if $(HANDOFF_BUILD_LAYOUT),$(1))

$(HANDOFF_DIR)/base/work/%/inputs.sha: $(call handoff_layout,build/%/layout/final.odb) HANDOFF_FORCE
	$(call handoff_stamp,base,$*,$@)

$(HANDOFF_DIR)/eco/work/%/inputs.sha: $(call handoff_layout,$(HANDOFF_ECO_ROOT)/%/eco/final.odb) HANDOFF_FORCE
	$(call handoff_stamp,eco,$*,$@)

$(HANDOFF_DIR)/base/work/bev_lane/inputs.sha: $(call handoff_layout,build/bev_lane/layout/routed/abstract.sha)
$(HANDOFF_DIR)/base/work/bev_grid/inputs.sha: $(call handoff_layout,build/bev_grid/layout/routed/abstract.sha)
$(HANDOFF_DIR)/eco/work/bev_lane/inputs.sha: $(call handoff_layout,$(HANDOFF_ECO_ROOT)/bev_lane/eco/routed/abstract.sha)
$(HANDOFF_DIR)/eco/work/bev_grid/inputs.sha: $(call handoff_layout,$(HANDOFF_ECO_ROOT)/bev_grid/eco/routed/abstract.sha)
$(HANDOFF_DIR)/base/work/struma_bev/inputs.sha: $(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/base/work/$(partition)/views.sha)
$(HANDOFF_DIR)/eco/work/struma_bev/inputs.sha: $(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/eco/work/$(partition)/views.sha)

$(HANDOFF_DIR)/fix/work/%/inputs.sha: HANDOFF_FORCE
	$(call handoff_stamp,fix,$*,$@)

$(HANDOFF_DIR)/fix_eco/work/%/inputs.sha: HANDOFF_FORCE
	$(call handoff_stamp,fix_eco,$*,$@)

$(HANDOFF_DIR)/fix/work/bev_lane/inputs.sha: $(call handoff_layout,$(HANDOFF_ECO_ROOT)/bev_lane/fix/routed/abstract.sha)
$(HANDOFF_DIR)/fix/work/bev_grid/inputs.sha: $(call handoff_layout,build/bev_grid/layout/routed/abstract.sha)
$(HANDOFF_DIR)/fix/work/struma_bev/inputs.sha: $(call handoff_layout,$(HANDOFF_ECO_ROOT)/struma_bev/fix/final.odb) \
	$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/fix/work/$(partition)/views.sha)
$(HANDOFF_DIR)/fix_eco/work/bev_lane/inputs.sha: $(call handoff_layout,$(HANDOFF_ECO_ROOT)/bev_lane/fix_eco/routed/abstract.sha)
$(HANDOFF_DIR)/fix_eco/work/bev_grid/inputs.sha: $(call handoff_layout,$(HANDOFF_ECO_ROOT)/bev_grid/eco/routed/abstract.sha)
$(HANDOFF_DIR)/fix_eco/work/struma_bev/inputs.sha: $(call handoff_layout,$(HANDOFF_ECO_ROOT)/struma_bev/fix_eco/final.odb) \
	$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/fix_eco/work/$(partition)/views.sha)

# The lp revisions take their databases and views from the lp folder's
# build, made there by lp/lp.mk
$(HANDOFF_DIR)/lp/work/%/inputs.sha: HANDOFF_FORCE
	$(call handoff_stamp,lp,$*,$@)

$(HANDOFF_DIR)/lp_eco/work/%/inputs.sha: HANDOFF_FORCE
	$(call handoff_stamp,lp_eco,$*,$@)

$(HANDOFF_DIR)/lp/work/bev_lane/inputs.sha: $(call handoff_layout,lp-lane)
$(HANDOFF_DIR)/lp/work/bev_grid/inputs.sha: $(call handoff_layout,lp-grid)
$(HANDOFF_DIR)/lp/work/struma_bev/inputs.sha: $(call handoff_layout,lp-top) \
	$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/lp/work/$(partition)/views.sha)
$(HANDOFF_DIR)/lp_eco/work/bev_lane/inputs.sha: $(call handoff_layout,lp-eco-lane)
$(HANDOFF_DIR)/lp_eco/work/bev_grid/inputs.sha: $(call handoff_layout,lp-eco-grid)
$(HANDOFF_DIR)/lp_eco/work/struma_bev/inputs.sha: $(call handoff_layout,lp-eco-top) \
	$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/lp_eco/work/$(partition)/views.sha)

# The area revisions take theirs from the area folder's build, made there by
# area/area.mk
$(HANDOFF_DIR)/area/work/%/inputs.sha: HANDOFF_FORCE
	$(call handoff_stamp,area,$*,$@)

$(HANDOFF_DIR)/area_eco/work/%/inputs.sha: HANDOFF_FORCE
	$(call handoff_stamp,area_eco,$*,$@)

$(HANDOFF_DIR)/area/work/bev_lane/inputs.sha: $(call handoff_layout,area-lane)
$(HANDOFF_DIR)/area/work/bev_grid/inputs.sha: $(call handoff_layout,area-grid)
$(HANDOFF_DIR)/area/work/struma_bev/inputs.sha: $(call handoff_layout,area-top) \
	$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/area/work/$(partition)/views.sha)
$(HANDOFF_DIR)/area_eco/work/bev_lane/inputs.sha: $(call handoff_layout,area-eco-lane)
$(HANDOFF_DIR)/area_eco/work/bev_grid/inputs.sha: $(call handoff_layout,area-eco-grid)
$(HANDOFF_DIR)/area_eco/work/struma_bev/inputs.sha: $(call handoff_layout,area-eco-top) \
	$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/area_eco/work/$(partition)/views.sha)

# The speed revisions take theirs from the speed folder's build, made there
# by speed/speed.mk
$(HANDOFF_DIR)/speed/work/%/inputs.sha: HANDOFF_FORCE
	$(call handoff_stamp,speed,$*,$@)

$(HANDOFF_DIR)/speed_eco/work/%/inputs.sha: HANDOFF_FORCE
	$(call handoff_stamp,speed_eco,$*,$@)

$(HANDOFF_DIR)/speed/work/bev_lane/inputs.sha: $(call handoff_layout,speed-lane)
$(HANDOFF_DIR)/speed/work/bev_grid/inputs.sha: $(call handoff_layout,speed-grid)
$(HANDOFF_DIR)/speed/work/struma_bev/inputs.sha: $(call handoff_layout,speed-top) \
	$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/speed/work/$(partition)/views.sha)
$(HANDOFF_DIR)/speed_eco/work/bev_lane/inputs.sha: $(call handoff_layout,speed-eco-lane)
$(HANDOFF_DIR)/speed_eco/work/bev_grid/inputs.sha: $(call handoff_layout,speed-eco-grid)
$(HANDOFF_DIR)/speed_eco/work/struma_bev/inputs.sha: $(call handoff_layout,speed-eco-top) \
	$(foreach partition,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/speed_eco/work/$(partition)/views.sha)

# Run one hand-off session: revision, level, step, extra environment
define handoff_session
	@cd $(HANDOFF_DIR)/$(1)/work/$(2) && env LEVEL=$(2) BUILD_DIR=$(abspath $(call handoff_build,$(1))) LAYOUT_DIR=$(abspath $(call handoff_final_$(1),$(2))) \
		HANDOFF_REVISION=$(1) HANDOFF_OUT=$(abspath $(HANDOFF_DIR)/$(1)/$(2)) HANDOFF_STEP=$(3) \
		HANDOFF_ODB=$(abspath $(call handoff_final_$(1),$(2))/final.odb) HANDOFF_MODES=$(abspath $(HANDOFF_DIR)/$(1)/work/$(2)/modes.tcl) \
		THREADS=$(LAYOUT_THREADS) $(4) \
		taskset -c $(LAYOUT_CPUS) $(LAYOUT_EXE) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(3)$(5).log $(abspath flow/handoff.tcl) > /dev/null 2>&1 \
		|| { tail -20 $(abspath $(HANDOFF_DIR)/$(1)/work/$(2))/$(3)$(5).log; exit 1; }
	@grep '^handoff:' $(HANDOFF_DIR)/$(1)/work/$(2)/$(3)$(5).log
endef

# Write the views of a level: revision, level
# Parasitics and the top's timing views and LEF come from one session a
# corner, each SDC from one session a mode with every corner loaded. The
# partitions' LEF and Liberty are their routed views, which the top was
# built and signed off on.
define handoff_views
	@echo "hand-off: $(1) $(2): views"
	@rm -rf $(HANDOFF_DIR)/$(1)/$(2) && mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	@python3 flow/handoff_modes.py tcl $(call handoff_signoff_$(1),$(2)) > $(HANDOFF_DIR)/$(1)/work/$(2)/modes.tcl
	cp $(call handoff_final_$(1),$(2))/final.gds $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
	cp $(call handoff_final_$(1),$(2))/final.v $(HANDOFF_DIR)/$(1)/$(2)/$(2).v
	$(if $(call handoff_partition,$(2)),cp $(call handoff_final_$(1),$(2))/routed/$(2).lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_final_$(1),$(2))/routed/$(2)_$(corner).lib) $(HANDOFF_DIR)/$(1)/$(2)/)
	$(call handoff_session,$(1),$(2),corner,CORNER=SS SDC_NO_DRIVERS=1,_SS)
	$(call handoff_session,$(1),$(2),corner,CORNER=TT SDC_NO_DRIVERS=1,_TT)
	$(call handoff_session,$(1),$(2),corner,CORNER=FF SDC_NO_DRIVERS=1,_FF)
	$(call handoff_session,$(1),$(2),sdc,HANDOFF_MODE=func,_func)
	$(call handoff_session,$(1),$(2),sdc,HANDOFF_MODE=shift,_shift)
	@cd $(HANDOFF_DIR)/$(1)/$(2) && for file in $(call handoff_files,$(2)); do \
		test -s $$file || { echo "hand-off: $(1) $(2): $$file was not written"; exit 1; }; \
	done
endef

# A level's views are written again when its inputs' stamp is newer, or when
# a view is missing or was changed since
$(HANDOFF_DIR)/%/views.sha: $(HANDOFF_DIR)/%/inputs.sha HANDOFF_FORCE
	@revision=$(word 1,$(subst /, ,$*)); level=$(word 3,$(subst /, ,$*)); \
	if [ ! -f $@ ] || [ $< -nt $@ ] || ! (cd $(HANDOFF_DIR)/$$revision/$$level 2>/dev/null && sha256sum --quiet -c $(abspath $@) > /dev/null 2>&1); then \
		if [ -f $@ ] && [ ! $< -nt $@ ]; then echo "hand-off: $$revision $$level: a view is missing or was changed"; fi; \
		$(MAKE) --no-print-directory handoff-views-$$revision-$$level || exit 1; \
		(cd $(HANDOFF_DIR)/$$revision/$$level && sha256sum $(call handoff_files,$${level})) > $@.new && mv $@.new $@; \
	else echo "hand-off: $$revision $$level: views are up to date"; fi

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),handoff-views-$(revision)-$(level))): handoff-views-%:
	$(call handoff_views,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# List and check every file of a revision
$(HANDOFF_DIR)/%/MANIFEST.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/%/work/$(level)/views.sha) HANDOFF_FORCE
	python3 flow/handoff_manifest.py --revision $* --dir $(HANDOFF_DIR)/$* $(HANDOFF_LEVELS)

# The checks of the manifest must fail on each fault, made in a copy of the
# lane's base views: a view deleted, an SDC that sources a file, a LEF pin
# renamed, the grid's GDS in place of the lane's, a driving cell taken from
# one corner's library and a SPEF of another design
HANDOFF_FAULT_DIR = $(HANDOFF_DIR)/fault
HANDOFF_FAULTS := missing_view:bev_lane_TT.lib sdc_source:sources gds_top:top.cells lef_pin:pins.differ \
	driver_library:one.corner spef_design:DESIGN

hand-off-fault: $(HANDOFF_DIR)/base/work/bev_lane/views.sha $(HANDOFF_DIR)/base/work/bev_grid/views.sha
	@failed=""; \
	for entry in $(HANDOFF_FAULTS); do \
		fault=$${entry%%:*}; expected=$${entry#*:}; dir=$(HANDOFF_FAULT_DIR)/$$fault; \
		rm -rf $$dir && mkdir -p $$dir && cp -r $(HANDOFF_DIR)/base/bev_lane $$dir/; \
		case $$fault in \
		missing_view) rm $$dir/bev_lane/bev_lane_TT.lib ;; \
		sdc_source) echo "source $(abspath constraints/bev_lane_common.sdc)" >> $$dir/bev_lane/bev_lane_func.sdc ;; \
		gds_top) cp $(HANDOFF_DIR)/base/bev_grid/bev_grid.gds $$dir/bev_lane/bev_lane.gds ;; \
		lef_pin) sed -i '0,/^  PIN clk$$/s//  PIN clock/' $$dir/bev_lane/bev_lane.lef ;; \
		driver_library) sed -i 's/^set_driving_cell /&-library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 /' $$dir/bev_lane/bev_lane_shift.sdc ;; \
		spef_design) sed -i 's/^\*DESIGN "bev_lane"/*DESIGN "bev_grid"/' $$dir/bev_lane/bev_lane_FF.spef ;; \
		esac; \
		python3 flow/handoff_manifest.py --check-only --revision fault --dir $$dir bev_lane > $$dir/check.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -E "FAIL .*$$expected" $$dir/check.log > $$dir/found.txt; then \
			echo "hand-off-fault: $$fault found: $$(head -1 $$dir/found.txt | sed 's/.*FAIL //')"; \
		else echo "hand-off-fault: $$fault NOT found (exit $$status)"; failed="$$failed $$fault"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off-fault: FAIL:$$failed"; exit 1; fi; \
	echo "hand-off-fault: every fault was found"
