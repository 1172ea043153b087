TOP_ROUTE := build/toproute
BUMPS := pins/ccl_top_bumps.csv
SLICE_FINAL := build/route/ccl_slice

# the slice as the top sees it: the routed slice's views once they are written, the placed slice's
# abstract until then
SLICE_VIEWS := $(if $(wildcard $(SLICE_FINAL)/views/ccl_slice.lef),$(SLICE_FINAL)/views,$(SLICE)/abstract)
SLICE_VIEW_FILES = $(SLICE_VIEWS)/ccl_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/ccl_slice_$(corner).lib \
  $(SLICE_VIEWS)/ccl_slice_$(corner).clock)
TOP_ROUTE_SETUP = $(TOP_SETUP) constraints/ccl_top_func.sdc constraints/ccl_top_shift.sdc
top_route = SLICE_VIEWS=$(SLICE_VIEWS) $(PIN) $(call route,$(1),$(2))

.PHONY: top-cts top-route top-eco top-final top-signoff top-slack top-route-picture flat-timing

# run-time copy of the slice's abstract, its M5 obstruction held to its outline; views whose pins are
# not those that the top was placed with are refused
$(TOP_ROUTE)/kit.hash: FORCE
	@$(STAMP) $@ $(SLICE_VIEWS)/ccl_slice.lef $(SLICE)/abstract/ccl_slice.lef scripts/clip_block_obs.py mk/top_route.mk

$(TOP_ROUTE)/kit/ccl_slice.lef: $(TOP_ROUTE)/kit.hash
	@mkdir -p $(@D)
	python3 scripts/clip_block_obs.py $(SLICE_VIEWS)/ccl_slice.lef $(SLICE)/abstract/ccl_slice.lef $@ M5

# top clock trees, balanced to the slice's latency, with setup and hold repair in both modes
top-cts: $(TOP_ROUTE)/clock/4_clock.odb

$(TOP_ROUTE)/clock.hash: $(TOP)/place/3_place.odb $(TOP_ROUTE)/kit/ccl_slice.lef FORCE
	@$(STAMP) $@ $(TOP)/place/3_place.def $(TOP_ROUTE)/kit/ccl_slice.lef $(SLICE_VIEW_FILES) $(TOP_ROUTE_SETUP) \
	  flow/ccl_top/clock.tcl

$(TOP_ROUTE)/clock/4_clock.odb: $(TOP_ROUTE)/clock.hash
	@mkdir -p $(@D)
	$(call top_route,flow/ccl_top/clock.tcl,$(@D)/clock.log)

# top global route with repair, judged there, then detailed route
top-route: $(TOP_ROUTE)/route/5_2_route.odb

$(TOP_ROUTE)/route.hash: $(TOP_ROUTE)/clock/4_clock.odb FORCE
	@$(STAMP) $@ $< $(SLICE_VIEW_FILES) $(TOP_ROUTE_SETUP) flow/ccl_top/route.tcl

$(TOP_ROUTE)/route/5_2_route.odb: $(TOP_ROUTE)/route.hash
	@mkdir -p $(@D)
	$(call top_route,flow/ccl_top/route.tcl,$(@D)/route.log)

# top repair on the extracted wires, and the changed nets routed again
top-eco: $(TOP_ROUTE)/eco/6_1_eco.odb

$(TOP_ROUTE)/eco.hash: $(TOP_ROUTE)/route/5_2_route.odb FORCE
	@$(STAMP) $@ $< $(SLICE_VIEW_FILES) $(TOP_ROUTE_SETUP) flow/ccl_top/eco.tcl

$(TOP_ROUTE)/eco/6_1_eco.odb: $(TOP_ROUTE)/eco.hash
	@mkdir -p $(@D)
	$(call top_route,flow/ccl_top/eco.tcl,$(@D)/eco.log)

# top fill, final database and GDS with the routed slice's GDS in each copy; the cells that the
# slice's GDS brings a second time are joined with the kit's
SLICE_GDS := $(SLICE_FINAL)/final/6_final.gds
TOP_LEFS = $(call kit,$$tech_lef $$cell_lefs $$macro_lefs) $(TOP_ROUTE)/kit/ccl_slice.lef
TOP_CELL_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

top-final: $(TOP_ROUTE)/final/6_final.gds

$(TOP_ROUTE)/final.hash: $(TOP_ROUTE)/eco/6_1_eco.odb FORCE
	@$(STAMP) $@ $< $(SLICE_GDS) $(SLICE_VIEW_FILES) $(TOP_ROUTE_SETUP) flow/ccl_top/finish.tcl flow/lib/stream_gds.py \
	  scripts/join_gds_cells.py

$(TOP_ROUTE)/final/6_final.gds: $(TOP_ROUTE)/final.hash
	@mkdir -p $(@D)
	$(call top_route,flow/ccl_top/finish.tcl,$(@D)/finish.log)
	$(PIN) $(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd def=$(@D)/6_final.def -rd gds=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" -rd layouts="$(TOP_CELL_GDS) $(SLICE_GDS)" \
	  -rd empty="fakeregfile_* fakeram7_*" > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; rm -f $@; false; }
	$(PIN) $(KLAYOUT) -zz -r scripts/join_gds_cells.py -rd gds=$@ >> $(@D)/stream.log 2>&1 \
	  || { tail -20 $(@D)/stream.log; rm -f $@; false; }

# sign-off of the routed top, from a copy of its configuration that names the routed files, the
# slice's views and its own sign-off (that of make slice-signoff, which make signoff runs first), and
# the supply bumps
SLICE_SIGNOFF ?= build/route/so_slice/report.json

$(TOP_ROUTE)/ccl_top.toml: signoff/ccl_top.toml scripts/top_signoff_config.py scripts/bumps.py $(BUMPS) \
  $(TOP_ROUTE)/final/6_final.gds FORCE
	python3 scripts/top_signoff_config.py $< $(TOP_ROUTE)/final/6_final.def $(TOP_ROUTE)/final/6_final.gds \
	  $(TOP_ROUTE)/kit/ccl_slice.lef $(SLICE_VIEWS) $(SLICE_GDS) $(SLICE_SIGNOFF) $(BUMPS) $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the step passes on SIGNOFF PASS alone, since an open item leaves the run's exit status at 0
top-signoff: $(TOP_ROUTE)/final/6_final.gds $(TOP_ROUTE)/ccl_top.toml
	$(PIN) signoff run $(TOP_ROUTE)/ccl_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(TOP_ROUTE)/so_top \
	  > $(TOP_ROUTE)/so_top.log 2>&1 || { tail -3 $(TOP_ROUTE)/so_top.log; false; }
	@tail -1 $(TOP_ROUTE)/so_top.log
	@tail -1 $(TOP_ROUTE)/so_top.log | grep -q '^SIGNOFF PASS'

top-slack: $(TOP_ROUTE)/final/6_final.gds $(TOP_ROUTE)/ccl_top.toml
	$(PIN) signoff run $(TOP_ROUTE)/ccl_top.toml -j $(THREADS) --only slack,electrical \
	  --out $(TOP_ROUTE)/so_top_slack > $(TOP_ROUTE)/so_top_slack.log 2>&1 || { tail -3 $(TOP_ROUTE)/so_top_slack.log; false; }
	@tail -1 $(TOP_ROUTE)/so_top_slack.log

top-route-picture: $(TOP_ROUTE)/final/6_final.gds
	PICTURE_DEF=$(TOP_ROUTE)/final/6_final.def PICTURE_PNG=$(TOP_ROUTE)/final/6_final.png \
	  PICTURE_LEFS=$(TOP_ROUTE)/kit/ccl_slice.lef QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_splash -exit flow/lib/picture.tcl > $(TOP_ROUTE)/final/picture.log 2>&1

# flat timing of the routed top with every slice copy's own netlist and wires, each mode and corner
# in its own session; the runs can go side by side (make -j)
FLAT ?= $(TOP_ROUTE)/flat
FLAT_TIMER ?= sta
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_TOP_NETLIST_FILE ?= $(TOP_ROUTE)/final/6_final.v
FLAT_TOP_SPEF_FILE ?= $(TOP_ROUTE)/final/6_final.spef
FLAT_READY ?= $(TOP_ROUTE)/final/6_final.gds
FLAT_INPUTS = $(FLAT_TOP_NETLIST_FILE) $(FLAT_TOP_SPEF_FILE) $(SLICE_FINAL)/final/6_final.v \
  $(SLICE_FINAL)/final/6_final.spef

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).log)
	@for run in $(FLAT_RUNS); do tail -1 $(FLAT)/$$run.log; done

$(FLAT)/inputs.hash: $(FLAT_READY) FORCE
	@$(STAMP) $@ $(FLAT_INPUTS) scripts/flat_timing.tcl flow/lib/kit.tcl constraints/ccl_top_func.sdc \
	  constraints/ccl_top_shift.sdc

$(FLAT)/%.log: $(FLAT)/inputs.hash
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(FLAT) FLAT_THREADS=$(THREADS) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST_FILE) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_FILE) \
	  FLAT_SLICE_NETLIST=$(SLICE_FINAL)/final/6_final.v FLAT_SLICE_SPEF=$(SLICE_FINAL)/final/6_final.spef \
	  $(PIN) $(FLAT_TIMER) -no_splash -exit scripts/flat_timing.tcl > $@.run 2>&1 || { tail -20 $@.run; false; }
	@mv $@.run $@
