SLICE_ROUTE := build/route/ccl_slice
KLAYOUT ?= klayout

.PHONY: slice-cts slice-route slice-eco slice-final slice-views slice-signoff slice-slack slice-route-picture

# slice clock tree, with setup and hold repair on the propagated clock
slice-cts: $(SLICE_ROUTE)/clock/4_clock.odb

$(SLICE_ROUTE)/clock.hash: $(SLICE)/place/3_place.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SETUP) flow/ccl_slice/clock.tcl constraints/ccl_slice_func.sdc

$(SLICE_ROUTE)/clock/4_clock.odb: $(SLICE_ROUTE)/clock.hash
	@mkdir -p $(@D)
	$(PIN) $(call route,flow/ccl_slice/clock.tcl,$(@D)/clock.log)

# slice global route with repair, antenna check and detailed route
slice-route: $(SLICE_ROUTE)/route/5_2_route.odb

$(SLICE_ROUTE)/route.hash: $(SLICE_ROUTE)/clock/4_clock.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SETUP) flow/ccl_slice/route.tcl constraints/ccl_slice_func.sdc

$(SLICE_ROUTE)/route/5_2_route.odb: $(SLICE_ROUTE)/route.hash
	@mkdir -p $(@D)
	$(PIN) $(call route,flow/ccl_slice/route.tcl,$(@D)/route.log)

# slice repair on the extracted wires, and the changed nets routed again
slice-eco: $(SLICE_ROUTE)/eco/6_1_eco.odb

$(SLICE_ROUTE)/eco.hash: $(SLICE_ROUTE)/route/5_2_route.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SETUP) flow/ccl_slice/eco.tcl constraints/ccl_slice_func.sdc

$(SLICE_ROUTE)/eco/6_1_eco.odb: $(SLICE_ROUTE)/eco.hash
	@mkdir -p $(@D)
	$(PIN) $(call route,flow/ccl_slice/eco.tcl,$(@D)/eco.log)

# slice fill, final database and GDS; the macros have no layout of their own
SLICE_LEFS = $(call kit,$$tech_lef $$cell_lefs $$macro_lefs)
SLICE_CELL_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

slice-final: $(SLICE_ROUTE)/final/6_final.gds

$(SLICE_ROUTE)/final.hash: $(SLICE_ROUTE)/eco/6_1_eco.odb FORCE
	@$(STAMP) $@ $< $(SLICE_SETUP) flow/ccl_slice/finish.tcl flow/lib/stream_gds.py constraints/ccl_slice_func.sdc

$(SLICE_ROUTE)/final/6_final.gds: $(SLICE_ROUTE)/final.hash
	@mkdir -p $(@D)
	$(PIN) $(call route,flow/ccl_slice/finish.tcl,$(@D)/finish.log)
	$(PIN) $(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd def=$(@D)/6_final.def -rd gds=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(SLICE_LEFS)" -rd layouts="$(SLICE_CELL_GDS)" \
	  -rd empty="fakeregfile_* fakeram7_*" > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; rm -f $@; false; }

# the worst setup paths of the statistics loop and the curvature products at SS on the global routes
.PHONY: slice-gr-paths
slice-gr-paths: $(SLICE_ROUTE)/route/5_2_route.odb
	PATHS_SETUP=flow/ccl_slice/setup.tcl PATHS_DB=$(SLICE_ROUTE)/route/5_1_global.odb \
	  PATHS_GROUPS="statistics u_stats.*/D curvature u_curvature.*/D" PATHS_OUT=$(SLICE_ROUTE)/route/gr_paths.txt \
	  $(PIN) $(call route,scripts/gr_paths.tcl,$(SLICE_ROUTE)/route/gr_paths.log)
	@grep -E '^==|^Startpoint|^Endpoint|slack' $(SLICE_ROUTE)/route/gr_paths.txt

# the routed slice against its floorplan targets, with the specification's 53% utilization by cells,
# taps and macros as a floor
.PHONY: slice-utilization
slice-utilization: $(SLICE_ROUTE)/final/6_final.gds
	FLOORPLAN_STAGE=routed FLOORPLAN_SETUP=flow/ccl_slice/setup.tcl FLOORPLAN_DEF=$(SLICE_ROUTE)/final/6_final.def \
	  $(PIN) $(call route,scripts/check_floorplan.tcl,$(SLICE_ROUTE)/final/utilization_check.log)
	@grep '^utilization' $(SLICE_ROUTE)/final/utilization_check.log
	@tail -1 $(SLICE_ROUTE)/final/utilization_check.log

# slice hand-off: LEF, netlist and one Liberty view a corner, each in its own session
slice-views: $(SLICE_ROUTE)/views/ccl_slice.lef

$(SLICE_ROUTE)/views.hash: $(SLICE_ROUTE)/final/6_final.gds FORCE
	@$(STAMP) $@ $(SLICE_ROUTE)/final/6_final.odb $(SLICE_ROUTE)/final/6_final.spef $(SLICE_SETUP) \
	  flow/ccl_slice/views.tcl constraints/ccl_slice_func.sdc

$(SLICE_ROUTE)/views/ccl_slice.lef: $(SLICE_ROUTE)/views.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	grep -v set_driving_cell constraints/ccl_slice_func.sdc > $(@D)/views.sdc
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(PIN) $(call route,flow/ccl_slice/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done

# sign-off of the routed slice, from a copy of its configuration that names the routed files
$(SLICE_ROUTE)/ccl_slice.toml: signoff/ccl_slice.toml FORCE
	sed -e '/^gds = /d' -e 's|^def = .*|def = "$(SLICE_ROUTE)/final/6_final.def"\ngds = "$(SLICE_ROUTE)/final/6_final.gds"|' $< > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the step passes on SIGNOFF PASS alone, since an open item leaves the run's exit status at 0
slice-signoff: $(SLICE_ROUTE)/final/6_final.gds $(SLICE_ROUTE)/ccl_slice.toml
	$(PIN) signoff run $(SLICE_ROUTE)/ccl_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/route/so_slice \
	  > build/route/so_slice.log 2>&1 || { tail -3 build/route/so_slice.log; false; }
	@tail -1 build/route/so_slice.log
	@tail -1 build/route/so_slice.log | grep -q '^SIGNOFF PASS'

slice-slack: $(SLICE_ROUTE)/final/6_final.gds $(SLICE_ROUTE)/ccl_slice.toml
	$(PIN) signoff run $(SLICE_ROUTE)/ccl_slice.toml -j $(THREADS) --only slack,electrical \
	  --out build/route/so_slice_slack > build/route/so_slice_slack.log 2>&1 || { tail -3 build/route/so_slice_slack.log; false; }
	@tail -1 build/route/so_slice_slack.log

slice-route-picture: $(SLICE_ROUTE)/final/6_final.gds
	PICTURE_DEF=$(SLICE_ROUTE)/final/6_final.def PICTURE_PNG=$(SLICE_ROUTE)/final/6_final.png QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_splash -exit flow/lib/picture.tcl > $(SLICE_ROUTE)/final/picture.log 2>&1
