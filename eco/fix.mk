# Release 1.1: functional ECO of the lane (fix) and its hold and transition
# ECO (fix_eco)
#
# The patches in eco/fix/ apply to a copy of rtl/, model/, tb/ and tests/ in
# build/fix/src, which the fix revisions' design files name. The copy is
# synthesized with the frozen script (build/bev_lane_fix/synth), the changed
# registers' cones go into the routed base lane (build/bev_lane/fix), and the
# hold and transition ECO then runs on that (build/bev_lane/fix_eco). The top
# keeps its base layout with the fix lane's views (build/struma_bev/fix), and
# its hold ECO runs again with the fix_eco lane's views
# (build/struma_bev/fix_eco). Stamps hold the hash of each stage's inputs.

FIX_SRC := build/fix/src
FIX_PATCHES := $(foreach patch,rtl model bench unit,$(wildcard eco/fix/$(patch).patch))
FIX_COPIED := rtl model tb tests
FIX_REGISTERS := ctl_dropped*
FIX_LIMIT_PCT ?= 0.5

# Patched copy of the sources
.PRECIOUS: build/fix/src.sha
build/fix/src.sha: ECO_FORCE
	$(call eco_stamp,$@,$(FIX_PATCHES) $(shell find $(FIX_COPIED) -type f | sort))

$(FIX_SRC)/.applied: build/fix/src.sha
	@rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	@cp -r $(FIX_COPIED) $(FIX_SRC)/
	@ln -s $(abspath tools) $(FIX_SRC)/tools
	@for patch in $(FIX_PATCHES); do \
		echo "fix: applying $$patch"; \
		patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@touch $@

.PHONY: fix-sources
fix-sources: $(FIX_SRC)/.applied

build/bev_lane_fix/synth/inputs.sha: $(FIX_SRC)/.applied

# Run one layout script in a revision's folder: level, folder, script, log
# name, constraints, extra environment, a file to remove on failure
define fix_run
	@echo "fix: $(1) $(notdir $(3)) in $(2)"
	@mkdir -p $(2)
	@cd $(2) && env LEVEL=$(1) BUILD_DIR=$(abspath $(if $(filter struma_bev,$(1)),$(2)/views,build)) \
		SDC=$(abspath $(5)) THREADS=$(ECO_THREADS) $(if $(filter struma_bev,$(1)),ROUTED_VIEWS=1) $(6) \
		taskset -c $(ECO_CPUS) $(LAYOUT_EXE) -exit -no_splash -threads $(ECO_THREADS) -log $(4).log $(abspath $(3)) > /dev/null 2>&1 \
		|| { tail -20 $(abspath $(2))/$(4).log; $(if $(7),rm -f $(abspath $(7));) exit 1; }
endef

# Final stage of a revision's folder: level, folder, constraints, start DEF,
# limit on changed cells in percent
define fix_final
	$(call fix_run,$(1),$(2),flow/final.tcl,final,$(3),LAYOUT_DIR=$(abspath $(2)),$(2)/final.odb)
	@echo "fix: $(1) GDS in $(2)"
	@cd $(2) && env LEVEL=$(1) BUILD_DIR=$(abspath $(if $(filter struma_bev,$(1)),$(2)/views,build)) \
		LAYOUT_DIR=$(abspath $(2)) $(GDS_MERGE_EXE) -zz -r $(abspath flow/merge_gds.py) > merge_gds.log 2>&1 \
		|| { tail -20 merge_gds.log; rm -f final.odb; exit 1; }
	@grep '^merge_gds:' $(2)/merge_gds.log
	@$(foreach corner,$(ECO_CORNERS),cp $(2)/final.spef $(2)/final_$(corner).spef;)
	@python3 eco/count_changes.py $(4) $(2)/final.def --limit-pct $(5) --json $(2)/changes.json || { rm -f $(2)/final.odb; exit 1; }
endef

# Routed views of a revision's lane, one session a corner
define fix_views
	$(call fix_run,bev_lane,$(1),flow/abstract.tcl,abstract_SS,$(2),LAYOUT_DIR=$(abspath $(1)) CORNER=SS SDC_NO_DRIVERS=1 ABSTRACT_STAGE=final)
	$(call fix_run,bev_lane,$(1),flow/abstract.tcl,abstract_FF,$(2),LAYOUT_DIR=$(abspath $(1)) CORNER=FF SDC_NO_DRIVERS=1 ABSTRACT_STAGE=final)
	$(call fix_run,bev_lane,$(1),flow/abstract.tcl,abstract_TT,$(2),LAYOUT_DIR=$(abspath $(1)) CORNER=TT SDC_NO_DRIVERS=1 ABSTRACT_STAGE=final)
	@cat $(1)/routed/bev_lane.lef $(foreach corner,$(ECO_CORNERS),$(1)/routed/bev_lane_$(corner).lib) | sha256sum > $(1)/routed/views.sha
endef

FIX_LANE := build/bev_lane/fix
FIX_ECO_LANE := build/bev_lane/fix_eco
FIX_TOP := build/struma_bev/fix
FIX_ECO_TOP := build/struma_bev/fix_eco
lane_sdc = constraints/bev_lane_func.sdc constraints/bev_lane_shift.sdc constraints/bev_lane_common.sdc
lane_eco_sdc = $(call eco_sdc,bev_lane)
top_eco_sdc = $(call eco_sdc,struma_bev)
fix_scripts = flow/kit.tcl tools/layout_hooks.tcl

.PRECIOUS: $(FIX_LANE)/patch.sha $(FIX_LANE)/patch.tcl $(FIX_LANE)/8_route.odb $(FIX_LANE)/final.sha $(FIX_LANE)/final.odb \
	$(FIX_LANE)/routed/abstract.sha $(FIX_ECO_LANE)/eco.sha $(FIX_ECO_LANE)/8_route.odb $(FIX_ECO_LANE)/final.sha \
	$(FIX_ECO_LANE)/final.odb $(FIX_ECO_LANE)/routed/abstract.sha $(FIX_TOP)/final.sha $(FIX_TOP)/final.odb \
	$(FIX_ECO_TOP)/eco.sha $(FIX_ECO_TOP)/8_route.odb $(FIX_ECO_TOP)/final.sha $(FIX_ECO_TOP)/final.odb

# Patch of the changed registers' cones, from the two synthesized netlists
$(FIX_LANE)/patch.sha: build/bev_lane_fix/synth/synth.v $(if $(filter yes,$(ECO_BUILD_BASE)),build/bev_lane/layout/final.odb) ECO_FORCE
	$(call eco_stamp,$@,build/bev_lane/synth/synth.v build/bev_lane_fix/synth/synth.v build/bev_lane/layout/final.v eco/fix_patch.py)

$(FIX_LANE)/patch.tcl: $(FIX_LANE)/patch.sha
	python3 eco/fix_patch.py --old-synth build/bev_lane/synth/synth.v --new-synth build/bev_lane_fix/synth/synth.v \
		--routed build/bev_lane/layout/final.v $(foreach register,$(FIX_REGISTERS),--register '$(register)') --out $@

# Functional ECO on the routed base lane
$(FIX_LANE)/eco.sha: $(FIX_LANE)/patch.tcl ECO_FORCE
	$(call eco_stamp,$@,$< build/bev_lane/layout/final.odb $(lane_sdc) $(fix_scripts) eco/fix.tcl)

$(FIX_LANE)/8_route.odb: $(FIX_LANE)/eco.sha
	$(call fix_run,bev_lane,$(FIX_LANE),eco/fix.tcl,fix,constraints/bev_lane_func.sdc,\
		LAYOUT_DIR=$(abspath build/bev_lane/layout) ECO_DIR=$(abspath $(FIX_LANE)) PATCH=$(abspath $(FIX_LANE)/patch.tcl),$@)

$(FIX_LANE)/final.sha: $(FIX_LANE)/8_route.odb ECO_FORCE
	$(call eco_stamp,$@,$< $(lane_sdc) $(fix_scripts) flow/final.tcl flow/merge_gds.py eco/count_changes.py build/bev_lane/layout/final.def)

$(FIX_LANE)/final.odb: $(FIX_LANE)/final.sha
	$(call fix_final,bev_lane,$(FIX_LANE),constraints/bev_lane_func.sdc,build/bev_lane/layout/final.def,$(FIX_LIMIT_PCT))

$(FIX_LANE)/routed/abstract.sha: $(FIX_LANE)/final.odb ECO_FORCE
	$(call eco_stamp,$@.inputs,$< $(lane_sdc) $(fix_scripts) flow/abstract.tcl)
	@if [ ! -f $@ ] || [ $@.inputs -nt $@ ]; then \
		$(MAKE) --no-print-directory fix-views-lane && cp $(FIX_LANE)/routed/views.sha $@; fi

.PHONY: fix-views-lane
fix-views-lane:
	$(call fix_views,$(FIX_LANE),constraints/bev_lane_func.sdc)

# Hold and transition ECO on the fix lane, with the parasitics of its sign-off
$(FIX_ECO_LANE)/eco.sha: $(FIX_LANE)/final.odb ECO_FORCE
	$(call eco_stamp,$@,$< build/signoff/bev_lane_fix/parasitics/SS.spef build/signoff/bev_lane_fix/parasitics/FF.spef \
		$(lane_eco_sdc) $(eco_scripts) eco/eco.tcl)

$(FIX_ECO_LANE)/8_route.odb: $(FIX_ECO_LANE)/eco.sha
	@python3 eco/base_match.py $(FIX_LANE)/final.def build/signoff/bev_lane_fix/report.json
	$(call fix_run,bev_lane,$(FIX_ECO_LANE),eco/eco.tcl,eco,eco/bev_lane_func.sdc,\
		LAYOUT_DIR=$(abspath $(FIX_LANE)) ECO_DIR=$(abspath $(FIX_ECO_LANE)) PARASITICS_DIR=$(abspath build/signoff/bev_lane_fix/parasitics))

$(FIX_ECO_LANE)/final.sha: $(FIX_ECO_LANE)/8_route.odb ECO_FORCE
	$(call eco_stamp,$@,$< $(lane_eco_sdc) $(eco_scripts) flow/final.tcl flow/merge_gds.py eco/count_changes.py $(FIX_LANE)/final.def)

$(FIX_ECO_LANE)/final.odb: $(FIX_ECO_LANE)/final.sha
	$(call fix_final,bev_lane,$(FIX_ECO_LANE),eco/bev_lane_func.sdc,$(FIX_LANE)/final.def,$(ECO_LIMIT_PCT))

$(FIX_ECO_LANE)/routed/abstract.sha: $(FIX_ECO_LANE)/final.odb ECO_FORCE
	$(call eco_stamp,$@.inputs,$< $(lane_eco_sdc) $(eco_scripts) flow/abstract.tcl)
	@if [ ! -f $@ ] || [ $@.inputs -nt $@ ]; then \
		$(MAKE) --no-print-directory fix-views-lane-eco && cp $(FIX_ECO_LANE)/routed/views.sha $@; fi

.PHONY: fix-views-lane-eco
fix-views-lane-eco:
	$(call fix_views,$(FIX_ECO_LANE),eco/bev_lane_func.sdc)

# Top of the fix revision: the base top's files with the fix lane's views
$(FIX_TOP)/final.sha: $(if $(filter yes,$(ECO_BUILD_BASE)),build/struma_bev/layout/final.odb) $(FIX_LANE)/routed/abstract.sha ECO_FORCE
	$(call eco_stamp,$@,build/struma_bev/layout/final.odb $(FIX_LANE)/routed/abstract.sha $(FIX_LANE)/final.gds flow/merge_gds.py)

$(FIX_TOP)/final.odb: $(FIX_TOP)/final.sha
	@mkdir -p $(FIX_TOP)/views/bev_lane $(FIX_TOP)/views/bev_grid
	@ln -sfn $(abspath $(FIX_LANE)) $(FIX_TOP)/views/bev_lane/layout
	@ln -sfn $(abspath build/bev_grid/layout) $(FIX_TOP)/views/bev_grid/layout
	@$(foreach file,final.def final.v final.spef final.odb,cp build/struma_bev/layout/$(file) $(FIX_TOP)/$(file).new && \
		mv $(FIX_TOP)/$(file).new $(FIX_TOP)/$(file);)
	@echo "fix: struma_bev GDS in $(FIX_TOP)"
	@cd $(FIX_TOP) && env LEVEL=struma_bev BUILD_DIR=$(abspath $(FIX_TOP)/views) LAYOUT_DIR=$(abspath $(FIX_TOP)) \
		$(GDS_MERGE_EXE) -zz -r $(abspath flow/merge_gds.py) > merge_gds.log 2>&1 \
		|| { tail -20 merge_gds.log; rm -f final.odb; exit 1; }
	@grep '^merge_gds:' $(FIX_TOP)/merge_gds.log
	@$(foreach corner,$(ECO_CORNERS),cp $(FIX_TOP)/final.spef $(FIX_TOP)/final_$(corner).spef;)

# Hold and transition ECO of the base top with the fix_eco lane's views
# The top's own layout is the base's, so the base run's parasitics serve.
$(FIX_ECO_TOP)/eco.sha: $(if $(filter yes,$(ECO_BUILD_BASE)),build/struma_bev/layout/final.odb) $(FIX_ECO_LANE)/routed/abstract.sha \
		build/bev_grid/eco/routed/abstract.sha ECO_FORCE
	$(call eco_stamp,$@,build/struma_bev/layout/final.odb build/signoff/struma_bev/parasitics/SS.spef \
		build/signoff/struma_bev/parasitics/FF.spef $(top_eco_sdc) $(eco_scripts) eco/eco.tcl \
		$(FIX_ECO_LANE)/routed/abstract.sha build/bev_grid/eco/routed/abstract.sha)

$(FIX_ECO_TOP)/8_route.odb: $(FIX_ECO_TOP)/eco.sha
	@python3 eco/base_match.py build/struma_bev/layout/final.def build/signoff/struma_bev/report.json
	@mkdir -p $(FIX_ECO_TOP)/views/bev_lane $(FIX_ECO_TOP)/views/bev_grid
	@ln -sfn $(abspath $(FIX_ECO_LANE)) $(FIX_ECO_TOP)/views/bev_lane/layout
	@ln -sfn $(abspath build/bev_grid/eco) $(FIX_ECO_TOP)/views/bev_grid/layout
	$(call fix_run,struma_bev,$(FIX_ECO_TOP),eco/eco.tcl,eco,eco/struma_bev_func.sdc,\
		LAYOUT_DIR=$(abspath build/struma_bev/layout) ECO_DIR=$(abspath $(FIX_ECO_TOP)) \
		PARASITICS_DIR=$(abspath build/signoff/struma_bev/parasitics))

$(FIX_ECO_TOP)/final.sha: $(FIX_ECO_TOP)/8_route.odb ECO_FORCE
	$(call eco_stamp,$@,$< $(top_eco_sdc) $(eco_scripts) flow/final.tcl flow/merge_gds.py eco/count_changes.py \
		build/struma_bev/layout/final.def $(FIX_ECO_LANE)/final.gds build/bev_grid/eco/final.gds)

$(FIX_ECO_TOP)/final.odb: $(FIX_ECO_TOP)/final.sha $(FIX_TOP)/final.odb
	$(call fix_final,struma_bev,$(FIX_ECO_TOP),eco/struma_bev_func.sdc,$(FIX_TOP)/final.def,$(ECO_LIMIT_PCT))

.PHONY: fix fix-eco fix-lane fix-top fix-eco-lane fix-eco-top
fix-lane: $(FIX_LANE)/final.odb $(FIX_LANE)/routed/abstract.sha
fix-top: fix-lane $(FIX_TOP)/final.odb
fix: fix-top
fix-eco-lane: $(FIX_ECO_LANE)/final.odb $(FIX_ECO_LANE)/routed/abstract.sha
fix-eco-top: fix-eco-lane fix-top $(FIX_ECO_TOP)/final.odb
fix-eco: fix-eco-top

# Project checks of the release 1.1 revisions on the patched copy: the unit
# tests, the four-state reset check and the latency probe, and the supply
# nets of each ECO against its start
.PHONY: check-fix check-fix-units check-fix-reset-x check-fix-latency check-fix-grid
check-fix: check-fix-units check-fix-reset-x check-fix-latency check-fix-grid

check-fix-units: fix-sources
	bash $(FIX_SRC)/tests/unit/lane/run.sh
	bash $(FIX_SRC)/tests/unit/grid/run.sh
	bash $(FIX_SRC)/tests/unit/top/run.sh

check-fix-reset-x: fix-sources
	bash $(FIX_SRC)/tests/xcheck/run.sh

check-fix-latency: fix-sources
	bash $(FIX_SRC)/tests/latency/run.sh

check-fix-grid:
	@failed=""; \
	for pair in bev_lane/layout:bev_lane/fix bev_lane/fix:bev_lane/fix_eco struma_bev/layout:struma_bev/fix_eco; do \
		echo "check-fix-grid: $${pair%%:*} against $${pair##*:}"; \
		python3 checks/eco_grid/compare_grid.py $(ECO_ROOT)/$${pair%%:*}/final.def $(ECO_ROOT)/$${pair##*:}/final.def \
			|| failed="$$failed $${pair##*:}"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-fix-grid: failed:$$failed"; exit 1; fi

# The own steps must fail on bad inputs: the equivalence of the patched RTL
# on the release 1.0 lane (exit 1, not equivalent), and the patch script on
# a register that the netlists lack and on the grid's routed netlist
.PHONY: check-fix-fault
check-fix-fault: build/bev_lane_fix/synth/synth.v
	-@$(MAKE) --no-print-directory equivalence-bev_lane_fix EQ_NETLIST_bev_lane_fix=build/bev_lane/layout/final.v \
		EQ_ROOT=$(realpath build)/equivalence/fix_fault
	@failed=""; \
	status=$$(cat build/equivalence/fix_fault/bev_lane_fix/exit_status 2>/dev/null || echo none); \
	if [ "$$status" = 1 ]; then echo "check-fix-fault: the 1.0 lane is not equivalent to the patched RTL (exit 1)"; \
	else failed="$$failed equivalence($$status)"; fi; \
	mkdir -p build/fix/fault; \
	if python3 eco/fix_patch.py --old-synth build/bev_lane/synth/synth.v --new-synth build/bev_lane_fix/synth/synth.v \
		--routed build/bev_lane/layout/final.v --register 'no_such_register*' --out build/fix/fault/patch.tcl; then \
		failed="$$failed unknown_register"; else echo "check-fix-fault: an unknown register stops the patch"; fi; \
	if python3 eco/fix_patch.py --old-synth build/bev_lane/synth/synth.v --new-synth build/bev_lane_fix/synth/synth.v \
		--routed build/bev_grid/layout/final.v $(foreach register,$(FIX_REGISTERS),--register '$(register)') \
		--out build/fix/fault/patch.tcl; then \
		failed="$$failed other_database"; else echo "check-fix-fault: another level's database stops the patch"; fi; \
	if [ -n "$$failed" ]; then echo "check-fix-fault: NOT found:$$failed"; exit 1; fi; \
	echo "check-fix-fault: every fault was found"
