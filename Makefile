include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# every run is pinned to its own cores, those of them that the machine has (scripts/pin)
CPUS ?= 0-7
PIN := scripts/pin $(CPUS)

BUILD := build/flow
SLICE := $(BUILD)/ccl_slice
TOP := $(BUILD)/ccl_top
STAMP := scripts/stamp
KIT_LEF := $(BUILD)/kit/fakeregfile_128x64.lef

kit = $(shell echo 'source flow/lib/kit.tcl; puts [concat $(1)]' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)
LIBS_SS := $(call kit,[cell_libs SS] $$macro_libs)
LIBS_TT := $(call kit,[cell_libs TT])

# RTL sources as the design descriptions list them
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
SLICE_RTL := $(call design_files,designs/ccl_slice.json)
TOP_RTL := $(call design_files,design.json)
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
SLICE_SETUP := flow/ccl_slice/setup.tcl $(FLOW_LIB) tools/router_settings.tcl
TOP_SETUP := flow/ccl_top/setup.tcl $(FLOW_LIB) tools/router_settings.tcl

# the router's own settings, read at every stage
export ROUTER_SETTINGS := tools/router_settings.tcl

.DELETE_ON_ERROR:
.PHONY: FORCE ci test tool-check slice-function top-function slice-early-gplace early slice-synth slice-floorplan slice-gplace slice-place slice-abstract slice-check \
  slice-equiv slice-floorplan-check slice-early slice-picture top-synth top-floorplan top-gplace top-place \
  top-check top-floorplan-check top-early top-picture clean

ci: slice-gplace slice-check slice-floorplan-check slice-equiv

# the checks of every landing, each counted as passed or failed
TEST_STEPS := ci density-check slice-function top-function eco-function slice-early-gplace top-early
test:
	scripts/run_steps $(TEST_STEPS)

tool-check:
	@for command in $(SYNTH) $(ROUTER) $(SIMULATOR) $(EQUIV); do \
	  command -v $$command >/dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

slice-function:
	signoff run signoff/ccl_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/function_slice

top-function:
	signoff run signoff/ccl_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/function_top

slice-early-gplace: $(SLICE)/gplace/2_gplace.odb
	signoff run signoff/ccl_slice.toml --early $(SLICE)/gplace/2_gplace.def --out $(BUILD)/early_slice_gplace

early: slice-early top-early

$(BUILD)/versions.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' '$(EDA_VERSIONS)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# slice synthesis
slice-synth: $(SLICE)/synth/netlist.v

$(SLICE)/synth.hash: $(BUILD)/versions.txt $(KIT_LEF) FORCE
	@$(STAMP) $@ $< tools/synth.tcl tools/tools.mk flow/lib/kit.tcl constraints/ccl_slice_func.sdc $(SLICE_RTL)

$(SLICE)/synth/netlist.v: $(SLICE)/synth.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	$(PIN) $(call synthesize,ccl_slice,constraints/ccl_slice_func.sdc,$(@D),$(SLICE_RTL)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; false; }

# run-time copy of the statistics table's abstract, supply bars cut back from the pin edge
$(KIT_LEF): $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	sed -e '/RECT 0.048 [0-9.]* 8.312 /s/RECT 0.048 \([0-9.]*\) 8.312 /RECT 0.096 \1 8.264 /' $< > $@
	@grep -q 'RECT 0.096' $@ || { echo "no supply bar was cut in $@"; rm -f $@; false; }

# slice floorplan, grid and scan flops
slice-floorplan: $(SLICE)/floorplan/1_floorplan.odb

$(SLICE)/floorplan.hash: $(SLICE)/synth/netlist.v $(KIT_LEF) FORCE
	@$(STAMP) $@ $< $(KIT_LEF) $(SLICE_SETUP) flow/ccl_slice/floorplan.tcl flow/ccl_slice/pdn.tcl \
	  pins/ccl_slice.csv constraints/ccl_slice_func.sdc

$(SLICE)/floorplan/1_floorplan.odb: $(SLICE)/floorplan.hash
	@mkdir -p $(@D)
	$(PIN) $(call route,flow/ccl_slice/floorplan.tcl,$(@D)/floorplan.log)

# slice global placement and scan chains
slice-gplace: $(SLICE)/gplace/2_gplace.odb

$(SLICE)/gplace.hash: $(SLICE)/floorplan/1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SETUP) flow/ccl_slice/gplace.tcl flow/ccl_slice/scan.tcl constraints/ccl_slice_func.sdc

$(SLICE)/gplace/2_gplace.odb: $(SLICE)/gplace.hash
	@mkdir -p $(@D)
	$(PIN) $(call route,flow/ccl_slice/gplace.tcl,$(@D)/gplace.log)

# slice repair, detailed placement and timing
slice-place: $(SLICE)/place/3_place.odb

$(SLICE)/place.hash: $(SLICE)/gplace/2_gplace.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SETUP) flow/ccl_slice/place.tcl flow/ccl_slice/spares.csv flow/lib/spare_group.csv \
	  constraints/ccl_slice_func.sdc

$(SLICE)/place/3_place.odb: $(SLICE)/place.hash
	@mkdir -p $(@D)
	$(PIN) $(call route,flow/ccl_slice/place.tcl,$(@D)/place.log)

# slice abstract: LEF and one Liberty view a corner, each in its own session
slice-abstract: $(SLICE)/abstract/ccl_slice.lef

$(SLICE)/abstract.hash: $(SLICE)/place/3_place.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SETUP) flow/ccl_slice/abstract.tcl constraints/ccl_slice_func.sdc

$(SLICE)/abstract/ccl_slice.lef: $(SLICE)/abstract.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	grep -v set_driving_cell constraints/ccl_slice_func.sdc > $(@D)/views.sdc
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(PIN) $(call route,flow/ccl_slice/abstract.tcl,$(@D)/abstract_$$corner.log) || exit 1; \
	done

# checks of the placed slice
slice-check: $(SLICE)/gplace/2_gplace.odb
	CHECK_SETUP=flow/ccl_slice/setup.tcl CHECK_DB=$< CHECK_SDC=constraints/ccl_slice_func.sdc \
	  $(call route,flow/lib/check.tcl,$(SLICE)/gplace/check.log)
	@tail -1 $(SLICE)/gplace/check.log

slice-floorplan-check: $(SLICE)/gplace/2_gplace.odb
	FLOORPLAN_SETUP=flow/ccl_slice/setup.tcl FLOORPLAN_DEF=$(SLICE)/gplace/2_gplace.def \
	  $(call route,scripts/check_floorplan.tcl,$(SLICE)/gplace/floorplan_check.log)
	@tail -1 $(SLICE)/gplace/floorplan_check.log

# the placed and stitched slice against its RTL
SLICE_EQUIV := $(abspath $(shell readlink -f build))/flow/ccl_slice/equiv
slice-equiv: $(SLICE)/equiv/passed

$(SLICE)/equiv.hash: $(SLICE)/gplace/2_gplace.odb $(SLICE)/synth/netlist.v FORCE
	@$(STAMP) $@ $(SLICE)/gplace/2_gplace.odb $(SLICE)/synth/netlist.v tools/equiv.yaml tools/tools.mk \
	  flow/lib/equiv_netlist.tcl $(SLICE_RTL)

$(SLICE)/equiv/passed: $(SLICE)/equiv.hash
	rm -rf $(SLICE_EQUIV) && mkdir -p $(SLICE_EQUIV)/in
	EQUIV_DB=$(SLICE)/gplace/2_gplace.odb EQUIV_NETLIST=$(SLICE_EQUIV)/in/netlist.v \
	  $(call route,flow/lib/equiv_netlist.tcl,$(SLICE_EQUIV)/netlist.log)
	$(call equiv_reference,ccl_slice,$(SLICE_EQUIV)/in/reference.v,$(LIBS_SS),$(SLICE_RTL)) \
	  > $(SLICE_EQUIV)/reference.log 2>&1
	cp -r $(SLICE)/synth/stages $(SLICE_EQUIV)/in/stages
	$(call equiv_job,ccl_slice,'clk_pix',rst_n: 0,$(LIBS_SS),$(SLICE_EQUIV)/job.yaml)
	$(PIN) sh -c '$(call equiv,$(SLICE_EQUIV),equiv.log)'
	touch $@

slice-early: $(SLICE)/place/3_place.odb
	signoff run signoff/ccl_slice.toml --early $(SLICE)/place/3_place.def --out $(BUILD)/early_slice

slice-picture: $(SLICE)/place/3_place.odb
	PICTURE_DEF=$(SLICE)/place/3_place.def PICTURE_PNG=$(SLICE)/place/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lib/picture.tcl > $(SLICE)/place/picture.log 2>&1

# top synthesis, the slices as blocks with their slow view
top-synth: $(TOP)/synth/netlist.v

$(TOP)/synth.hash: $(BUILD)/versions.txt $(KIT_LEF) $(SLICE)/abstract/ccl_slice.lef FORCE
	@$(STAMP) $@ $(BUILD)/versions.txt $(SLICE)/abstract/ccl_slice_SS.lib tools/synth.tcl tools/tools.mk \
	  flow/lib/kit.tcl constraints/ccl_top_func.sdc $(TOP_RTL)

$(TOP)/synth/netlist.v: $(TOP)/synth.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_BLOCKS=ccl_slice SYNTH_BLOCK_LIBS=$(SLICE)/abstract/ccl_slice_SS.lib \
	  $(PIN) $(call synthesize,ccl_top,constraints/ccl_top_func.sdc,$(@D),$(TOP_RTL)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; false; }

# top floorplan: slices, spine, grid, pins and scan flops
top-floorplan: $(TOP)/floorplan/1_floorplan.odb

$(TOP)/floorplan.hash: $(TOP)/synth/netlist.v FORCE
	@$(STAMP) $@ $< $(SLICE)/abstract/ccl_slice.lef $(TOP_SETUP) flow/ccl_top/floorplan.tcl flow/ccl_top/pdn.tcl \
	  pins/ccl_top.csv pins/ccl_top_bumps.csv constraints/ccl_top_func.sdc

$(TOP)/floorplan/1_floorplan.odb: $(TOP)/floorplan.hash
	@mkdir -p $(@D)
	$(PIN) $(call route,flow/ccl_top/floorplan.tcl,$(@D)/floorplan.log)

# top global placement and scan chains
top-gplace: $(TOP)/gplace/2_gplace.odb

$(TOP)/gplace.hash: $(TOP)/floorplan/1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(TOP_SETUP) flow/ccl_top/gplace.tcl flow/ccl_top/scan.tcl constraints/ccl_top_func.sdc

$(TOP)/gplace/2_gplace.odb: $(TOP)/gplace.hash
	@mkdir -p $(@D)
	$(PIN) $(call route,flow/ccl_top/gplace.tcl,$(@D)/gplace.log)

# top repair, detailed placement and timing
top-place: $(TOP)/place/3_place.odb

$(TOP)/place.hash: $(TOP)/gplace/2_gplace.odb FORCE
	@$(STAMP) $@ $< $(TOP_SETUP) flow/ccl_top/place.tcl flow/ccl_top/spares.csv flow/lib/spare_group.csv \
	  constraints/ccl_top_func.sdc

$(TOP)/place/3_place.odb: $(TOP)/place.hash
	@mkdir -p $(@D)
	$(PIN) $(call route,flow/ccl_top/place.tcl,$(@D)/place.log)

top-check: $(TOP)/gplace/2_gplace.odb
	CHECK_SETUP=flow/ccl_top/setup.tcl CHECK_DB=$< CHECK_SDC=constraints/ccl_top_func.sdc \
	  $(call route,flow/lib/check.tcl,$(TOP)/gplace/check.log)
	@tail -1 $(TOP)/gplace/check.log

top-floorplan-check: $(TOP)/gplace/2_gplace.odb
	FLOORPLAN_SETUP=flow/ccl_top/setup.tcl FLOORPLAN_DEF=$(TOP)/gplace/2_gplace.def \
	  $(call route,scripts/check_floorplan.tcl,$(TOP)/gplace/floorplan_check.log)
	@tail -1 $(TOP)/gplace/floorplan_check.log

top-early: $(TOP)/synth/netlist.v
	signoff run signoff/ccl_top.toml --early $(TOP)/synth/netlist.v --out $(BUILD)/early_top

top-picture: $(TOP)/place/3_place.odb
	PICTURE_DEF=$(TOP)/place/3_place.def PICTURE_PNG=$(TOP)/place/3_place.png PICTURE_LEFS=$(SLICE)/abstract/ccl_slice.lef \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl > $(TOP)/place/picture.log 2>&1

clean:
	rm -rf $(BUILD)/ccl_slice $(BUILD)/ccl_top build/route build/toproute

include mk/slice_route.mk

# power ratios, SRAM enables in idle and IR estimates on the synthesized netlists
POWER := build/power
POWER_CPUS ?= 12-14
export POWER_CPUS
.PHONY: power-sim power-measure power-check sram-idle-check ir-slice ir-top

power-sim: $(SLICE)/synth/netlist.v $(TOP)/synth/netlist.v
	scripts/power_ratio.sh sim

power-measure: power-sim
	scripts/power_ratio.sh measure

power-check: power-measure
	scripts/power_ratio.sh summary

sram-idle-check: power-sim
	python3 scripts/sram_idle.py check $(POWER)/sim/sram.vcd

ir-slice ir-top: ir-%: power-measure
	IR_LEVEL=$* scripts/pin $(POWER_CPUS) openroad -threads 3 -no_splash -exit scripts/ir_drop.tcl > $(POWER)/ir_$*.log 2>&1; \
	  status=$$?; grep -E '^(ir_drop|FIGURE)' $(POWER)/ir_$*.log; exit $$status

# the same ratios on the routed netlists with their parasitics
POWER_ROUTED := build/power_routed
ROUTED_SLICE ?= build/route/ccl_slice/final
ROUTED_TOP ?= build/toproute/final
ROUTED_FILES := $(foreach dir,$(ROUTED_SLICE) $(ROUTED_TOP),$(dir)/6_final.v $(dir)/6_final.spef)
power_routed = POWER_STAGE=routed POWER_DIR=$(POWER_ROUTED) SLICE_FINAL=$(ROUTED_SLICE) TOP_FINAL=$(ROUTED_TOP) \
  scripts/power_ratio.sh $(1)
.PHONY: power-sim-routed power-measure-routed power-check-routed sram-idle-check-routed

power-sim-routed: $(ROUTED_FILES)
	$(call power_routed,sim)

power-measure-routed: power-sim-routed
	$(call power_routed,measure)

# the breakdown by part, the top's added cells by kind and net, and the patch bus hop by hop, then the
# ratios, which alone pass or fail
power-check-routed: power-measure-routed
	python3 scripts/power_breakdown.py $(POWER_ROUTED)/report $(ROUTED_TOP)/6_final.v -o $(POWER_ROUTED)/report/breakdown.tsv
	python3 scripts/added_cells.py $(ROUTED_TOP)/6_final.v $(POWER_ROUTED)/report -o $(POWER_ROUTED)/report/added_cells.tsv
	python3 scripts/patch_hops.py ccl_slice $(ROUTED_SLICE)/6_final.v $(LIBS_TT) -o $(POWER_ROUTED)/report/patch_hops_slice.tsv
	python3 scripts/patch_hops.py ccl_top $(ROUTED_TOP)/6_final.v $(LIBS_TT) -o $(POWER_ROUTED)/report/patch_hops_top.tsv
	$(call power_routed,summary)

sram-idle-check-routed: power-sim-routed
	python3 scripts/sram_idle.py check $(POWER_ROUTED)/sim/sram.vcd

# the nets that the routed power run leaves unknown, by source, owner and kind, and the window powers
# with their unknown intervals quiet and with the activity of their known copies in the active
# slices; a report on the files of make power-check-routed, not judged
UNKNOWN := $(POWER_ROUTED)/unknown
.PHONY: unknown-nets

unknown-nets:
	@test -f $(POWER_ROUTED)/sim/full.saif || { echo "no $(POWER_ROUTED)/sim/full.saif: run make power-check-routed first"; false; }
	@mkdir -p $(UNKNOWN)/variants
	POWER_DIR=$(POWER_ROUTED) NET_TABLE=$(UNKNOWN)/nets.tsv scripts/pin $(POWER_CPUS) sta -no_splash -exit \
	  scripts/unknown_drivers.tcl > $(UNKNOWN)/drivers.log 2>&1 || { tail -5 $(UNKNOWN)/drivers.log; false; }
	python3 scripts/unknown_nets.py $(POWER_ROUTED) $(UNKNOWN)/nets.tsv -o $(UNKNOWN)/groups.tsv
	python3 scripts/unknown_variants.py $(POWER_ROUTED)/sim $(UNKNOWN)/nets.tsv -o $(UNKNOWN)/variants
	@for window in full idle narrow; do \
	  POWER_DIR=$(POWER_ROUTED) POWER_STAGE=routed POWER_WINDOW=$$window VARIANTS="quiet sibling" \
	    VARIANT_DIR=$(UNKNOWN)/variants POWER_TOP_SPEF=$(ROUTED_TOP)/6_final.spef \
	    POWER_SLICE_SPEF=$(ROUTED_SLICE)/6_final.spef scripts/pin $(POWER_CPUS) sta -no_splash -exit \
	    scripts/unknown_bound.tcl > $(UNKNOWN)/bound_$$window.log 2>&1 & \
	done; wait
	@grep -h '^unknown_bound:' $(UNKNOWN)/bound_full.log $(UNKNOWN)/bound_idle.log $(UNKNOWN)/bound_narrow.log

# the Vt mix judged on the routed netlists, with the synthesized share beside it for reference, and
# each level's GDS as prerequisite because its recipe writes the routed netlist
VT_ROUTED := $(ROUTED_TOP)/6_final.v $(ROUTED_SLICE)/6_final.v
VT_SYNTH := $(TOP)/synth/netlist.v $(SLICE)/synth/netlist.v
.PHONY: vt-check

vt-check: $(VT_ROUTED:.v=.gds) $(VT_SYNTH)
	python3 scripts/vt_mix.py --stage routed $(VT_ROUTED) --reference-stage synthesized --reference $(VT_SYNTH)

include mk/top_route.mk
include mk/checks.mk
include mk/size.mk
include mk/pins.mk
include mk/abstract.mk
include mk/pictures.mk
include mk/bumps.mk
include mk/eco.mk
include mk/eco_function.mk
include mk/spares.mk
include mk/handoff.mk

# every level from a clean checkout to GDS, each level's sign-off, then the project's own checks, each
# run whatever came before it failed and counted at the end; the slice's routed views are written
# before the top is built, since the top picks the views that exist, each SRAM enable check comes
# before its power check, whose reports a new simulation would delete, and the ECO is made on the
# base's final database and signed off after the base's top
SIGNOFF_STEPS := slice-views slice-utilization slice-signoff top-signoff eco-signoff bump-check top-ir-map spare-check \
  flat-timing scan-shift reset-x vt-check sram-idle-check power-check sram-idle-check-routed power-check-routed pin-check \
  abstract-check abstract-check-top eco-flat-timing eco-scan-shift eco-reset-x eco-pin-check eco-abstract-check \
  spare-check-eco eco-paths eco-frozen-bench
# SIGNOFF_FLAGS=--record has both levels' sign-off runs write their figures to runs/signoff.csv
.PHONY: signoff
signoff:
	scripts/run_steps $(SIGNOFF_STEPS)
