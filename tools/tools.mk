# Tool commands and their rules

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM

SYNTHESIS := gatesyn
SYNTH_THREADS ?= 4
EQUIVALENCE := eqcheck
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL_S ?= 1800
SIMULATOR := poppy

# Layout tool for flow/layout.mk. It takes OpenROAD's command line.
LAYOUT_EXE := laypnr

# Slow-corner libraries, as synthesis reads them
SLOW_LIBS := $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(firstword $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACROS_bev_lane := fakeram_256x128 fakeram_256x64
MACROS_bev_grid := fakeregfile_128x64
MACROS_struma_bev :=
BOXES_struma_bev := bev_lane bev_grid

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# A revision's netlist (bev_lane_fix) is synthesized from its own design file
# with the top module and constraints of its level
SYNTH_LEVEL_bev_lane_fix := bev_lane
synth_level = $(or $(SYNTH_LEVEL_$(1)),$(1))
level_libs = $(SLOW_LIBS) $(foreach macro,$(MACROS_$(1)),$(NLDM)/$(macro).lib)

# Layout repair may also use RVT cells, so equivalence reads every flavour
RVT_LIBS := $(foreach group,INVBUF SIMPLE AO OA,$(firstword $(wildcard $(NLDM)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib.gz))) $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
equivalence_libs = $(call level_libs,$(1)) $(RVT_LIBS)

# Write a stage's stamp only when the hash of its inputs changes
define content_stamp
	@mkdir -p $(dir $(1))
	@temp=$(1).new.$$$$; { cat $(2) | sha256sum; printf '%s\n' $(3) | sha256sum; } > $$temp; \
		if cmp -s $$temp $(1); then rm $$temp; else mv $$temp $(1); echo "stamp: $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis inputs
.PRECIOUS: build/%/synth/inputs.sha
build/%/synth/inputs.sha: FORCE
	$(call content_stamp,$@,designs/$*.json $(call design_files,$*) constraints/$(call synth_level,$*)_func.sdc \
		constraints/$(call synth_level,$*)_common.sdc tools/synth.tcl,"$$($(SYNTHESIS) --version | head -1)" $(BOXES_$*))

# Synthesize one level
# Any SDC line that synthesis cannot run only warns (SDC-002), so the log is
# searched for it and the stage fails.
build/%/synth/synth.v: build/%/synth/inputs.sha
	@echo "synth: $*"
	@printf '%s\n' $(call design_files,$*) > build/$*/synth/files.txt
	@rm -rf build/$*/synth/stages
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTHESIS) tools/synth.tcl $(call synth_level,$*) build/$*/synth/files.txt \
		constraints/$(call synth_level,$*)_func.sdc build/$*/synth "$(BOXES_$*)" > build/$*/synth/synth.log 2>&1 \
		|| { tail -20 build/$*/synth/synth.log; exit 1; }
	@if grep -q 'SDC-002' build/$*/synth/synth.log; then grep 'SDC-002' build/$*/synth/synth.log; rm -f $@; exit 1; fi
	@grep -E '^synth: .*cells|FLOW-040' build/$*/synth/synth.log

# Equivalence of a netlist against the RTL
# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level below. The scan ports
# are taken off both sides because the chains are stitched in layout.
EQ_NETLIST_bev_lane ?= build/bev_lane/synth/synth.v
EQ_NETLIST_bev_grid ?= build/bev_grid/synth/synth.v
EQ_NETLIST_struma_bev ?= build/struma_bev/synth/synth.v
EQ_NETLIST_bev_lane_fix ?= build/bev_lane/fix/final.v
EQ_CLOCKS_bev_lane := clk
EQ_CLOCKS_bev_lane_fix := clk
EQ_CLOCKS_bev_grid := clk
EQ_CLOCKS_struma_bev := clk axil_clk
EQ_ROOT = $(realpath build)/equivalence

comma := ,
empty :=
space := $(empty) $(empty)
eq_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

.PHONY: equivalence-bev_lane equivalence-bev_grid equivalence-struma_bev equivalence-bev_lane_fix
$(addprefix equivalence-,bev_lane bev_grid struma_bev bev_lane_fix): equivalence-%: build/%/synth/synth.v
	@test -f "$(EQ_NETLIST_$*)" || { echo "equivalence: $*: no netlist $(EQ_NETLIST_$*)"; exit 1; }
	$(call run_equivalence,$*,$(EQ_NETLIST_$*),$(EQ_ROOT)/$*)

# Run one equivalence job: level, netlist, real work folder
define run_equivalence
	@echo "equivalence: $(1), $(2)"
	@rm -rf $(3) && mkdir -p $(3)/in
	@$(SYNTHESIS) ref --top $(call synth_level,$(1)) $(foreach lib,$(call level_libs,$(call synth_level,$(1))),--lib $(lib)) \
		$(foreach box,$(BOXES_$(1)),--blackbox $(box)) \
		--remove-port scan_out -o $(3)/in/ref.v --findings $(3)/in/findings.txt $(call design_files,$(1)) > $(3)/ref.log 2>&1 \
		|| { tail -20 $(3)/ref.log; exit 1; }
	@python3 tools/drop_port.py $(call synth_level,$(1)) scan_out < $(2) > $(3)/in/net.v
	@cp -r build/$(1)/synth/stages $(3)/in/stages
	@printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(call synth_level,$(1))'" \
		"verilog_design2_top: '$(call synth_level,$(1))'" \
		"liberty_files: $(call eq_list,$(call equivalence_libs,$(call synth_level,$(1))))" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: $(call eq_list,$(EQ_CLOCKS_$(1)))" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"budget_wall_s: $(EQUIVALENCE_WALL_S)" \
		"threads: $(EQUIVALENCE_THREADS)" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(3)/job.yaml
	@if [ "$(words $(EQ_CLOCKS_$(1)))" -gt 1 ]; then echo "control_rule: off" >> $(3)/job.yaml; fi
	@cd $(3) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
		echo $$status > $(3)/exit_status; \
		grep -h 'Verdict' $(3)/run.log | tail -1; \
		echo "equivalence: $(1) exit $$status"; exit $$status
endef

# Equivalence on a netlist with one gate swapped, which must fail
# Exit 1 (not equivalent) is the only pass here, since exit 2 is no answer.
.PHONY: equivalence-fault
equivalence-fault: build/bev_lane/synth/synth.v
	@mkdir -p build/bev_lane/synth/fault
	python3 tests/equivalence/swap_gate.py < build/bev_lane/synth/synth.v > build/bev_lane/synth/fault/swapped.v
	-@$(MAKE) --no-print-directory equivalence-bev_lane EQ_NETLIST_bev_lane=build/bev_lane/synth/fault/swapped.v \
		EQ_ROOT=$(realpath build)/equivalence/fault
	@status=$$(cat build/equivalence/fault/bev_lane/exit_status 2>/dev/null || echo none); \
		if [ "$$status" = 1 ]; then echo "equivalence-fault: PASS, the swapped gate was found (exit 1)"; \
		else echo "equivalence-fault: FAIL, expected exit 1 and got $$status"; exit 1; fi

# Four-state simulator for the bench script and the project's own checks
SIM := $(SIMULATOR) sim
export SIM
