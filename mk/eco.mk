# metal-only ECO of the routed top (ERROR bit 3 from the OVERFLOW bits), made on the base's final
# database with its spare cells, and signed off with its own configuration
ECO_DIR := $(TOP_ROUTE)/eco_overflow
ECO_BASE := $(ECO_DIR)/ccl_top_eco
ECO_DEF := $(ECO_BASE).def
ECO_GDS := $(ECO_BASE).gds
ECO_NETLIST := $(ECO_BASE).v
ECO_USED := $(ECO_DIR)/spares_used.txt
ECO_SIGNOFF := $(TOP_ROUTE)/so_eco

.PHONY: eco-layout eco-signoff eco-slack eco-checks eco-flat-timing eco-scan-shift eco-reset-x eco-pin-check \
  eco-abstract-check abstract-check-top

eco-layout: $(ECO_GDS)

$(ECO_DIR)/inputs.hash: $(TOP_ROUTE)/final/6_final.gds FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP_ROUTE)/final/6_final.def $(SLICE_VIEW_FILES) $(TOP_ROUTE_SETUP) flow/ccl_top/eco_error_overflow.tcl \
	  flow/ccl_top/spares.csv \
	  flow/lib/stream_gds.py scripts/join_gds_cells.py

$(ECO_GDS): $(ECO_DIR)/inputs.hash
	$(call top_route,flow/ccl_top/eco_error_overflow.tcl,$(ECO_DIR)/eco.log)
	@grep '^eco:' $(ECO_DIR)/eco.log
	$(PIN) $(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd def=$(ECO_DEF) -rd gds=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" -rd layouts="$(TOP_CELL_GDS) $(SLICE_GDS)" \
	  -rd empty="fakeregfile_* fakeram7_*" > $(ECO_DIR)/stream.log 2>&1 || { tail -20 $(ECO_DIR)/stream.log; rm -f $@; false; }
	$(PIN) $(KLAYOUT) -zz -r scripts/join_gds_cells.py -rd gds=$@ >> $(ECO_DIR)/stream.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/stream.log; rm -f $@; false; }

# the ECO's configuration with the routed files, the slice's views and sign-off, and the bumps; its
# function items read the patched sources and their synthesis
$(ECO_DIR)/ccl_top_eco.toml: signoff/ccl_top_eco.toml scripts/top_signoff_config.py scripts/bumps.py $(BUMPS) $(ECO_GDS) FORCE
	python3 scripts/top_signoff_config.py $< $(ECO_DEF) $(ECO_GDS) $(TOP_ROUTE)/kit/ccl_slice.lef $(SLICE_VIEWS) \
	  $(SLICE_GDS) $(SLICE_SIGNOFF) $(BUMPS) $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

eco-signoff: $(ECO_DIR)/ccl_top_eco.toml eco-sources eco-synth
	$(PIN) signoff run $(ECO_DIR)/ccl_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF) \
	  > $(ECO_SIGNOFF).log 2>&1 || { tail -3 $(ECO_SIGNOFF).log; false; }
	@tail -1 $(ECO_SIGNOFF).log
	@tail -1 $(ECO_SIGNOFF).log | grep -q '^SIGNOFF PASS'

eco-slack: $(ECO_DIR)/ccl_top_eco.toml
	$(PIN) signoff run $(ECO_DIR)/ccl_top_eco.toml -j $(THREADS) --only slack,electrical,frozen \
	  --out $(ECO_SIGNOFF)_slack > $(ECO_SIGNOFF)_slack.log 2>&1 || { tail -3 $(ECO_SIGNOFF)_slack.log; false; }
	@tail -1 $(ECO_SIGNOFF)_slack.log

# the project's own checks on the ECO'd top, as on the base
eco-checks: eco-flat-timing eco-scan-shift eco-reset-x eco-pin-check eco-abstract-check spare-check-eco

eco-flat-timing: $(ECO_GDS)
	$(MAKE) --no-print-directory flat-timing FLAT=$(ECO_DIR)/flat FLAT_TOP_NETLIST_FILE=$(ECO_NETLIST) \
	  FLAT_TOP_SPEF_FILE=$(ECO_BASE).spef FLAT_READY=$(ECO_GDS)

eco-scan-shift: $(CHECKS)/cells/asap7.v $(ECO_GDS)
	$(CHECK_PIN) scripts/scan_shift.sh $(CHECKS)/scan_top_eco $< $(SCAN_SLICE_NETLIST) $(ECO_NETLIST)

eco-reset-x: $(CHECKS)/cells/asap7.v $(ECO_GDS) eco-sources
	$(CHECK_PIN) scripts/reset_x.sh $(CHECKS)/reset_top_eco_rtl top rtl $< $(patsubst rtl/%,build/eco/src/rtl/%,$(TOP_RTL))
	$(CHECK_PIN) scripts/reset_x.sh $(CHECKS)/reset_top_eco_netlist top netlist $< $(SCAN_SLICE_NETLIST) $(ECO_NETLIST)

eco-pin-check: $(ECO_GDS)
	python3 scripts/pin_order.py check $(ECO_DEF) $(PIN_SOURCES)/ccl_top.csv

# the routed top against the metal that the routed slice draws past its outline, on the layers whose
# obstructions the top's copy of the slice's abstract holds to the outline
edge_check = openroad -threads 1 -python -no_splash -exit scripts/edge_shorts.py
abstract_top = $(PIN) $(2) $(SLICE_VIEWS)/ccl_slice.lef $(TOP_ROUTE)/kit/ccl_slice.lef \
  $(SLICE_FINAL)/final/6_final.def $(1) $(call kit,$$tech_lef $$cell_lefs $$macro_lefs) > $(3) 2>&1; status=$$?; \
  grep -v -e '^\[INFO' -e 'ORD-0039' $(3); exit $$status

abstract-check-top: $(TOP_ROUTE)/final/6_final.gds
	@mkdir -p $(CHECKS)
	@$(call abstract_top,$(TOP_ROUTE)/final/6_final.def,$(edge_check),$(CHECKS)/abstract_top.log)
	@$(call abstract_top,$(TOP_ROUTE)/final/6_final.def,python3 scripts/edge_shorts_selftest.py,\
	  $(CHECKS)/abstract_top_selftest.log)

eco-abstract-check: $(ECO_GDS)
	@mkdir -p $(CHECKS)
	@$(call abstract_top,$(ECO_DEF),$(edge_check),$(CHECKS)/abstract_top_eco.log)

# the new read path's slack at SS and FF in both modes on sign-off's wires, the ECO'd top beside the
# base for the same endpoint (make top-signoff eco-signoff first); a report, not judged
ECO_PATHS := $(CHECKS)/eco_paths
.PHONY: eco-paths

eco-paths: $(ECO_GDS)
	@mkdir -p $(ECO_PATHS)
	@for run in func_SS func_FF shift_SS shift_FF; do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  for layout in base eco; do \
	    if [ $$layout = eco ]; then db=$(ECO_BASE).odb; run_dir=$(ECO_SIGNOFF); \
	    else db=$(TOP_ROUTE)/final/6_final.odb; run_dir=$(TOP_ROUTE)/so_top; fi; \
	    test -f $$run_dir/parasitics/$$corner.spef || { echo "no $$run_dir/parasitics/$$corner.spef"; exit 1; }; \
	    ECO_MODE=$$mode ECO_CORNER=$$corner ECO_DB=$$db ECO_SPEF=$$run_dir/parasitics/$$corner.spef \
	      ECO_SLICE_LIB=$(SLICE_VIEWS)/ccl_slice_$$corner.lib ECO_OUT=$(ECO_PATHS)/$${layout}_$$run.tsv \
	      $(PIN) $(call route,scripts/eco_paths.tcl,$(ECO_PATHS)/$${layout}_$$run.log) || exit 1; \
	  done; \
	done
	@for file in $(ECO_PATHS)/*.tsv; do echo "== $$(basename $$file .tsv)"; column -t -s '	' $$file; done

# every net whose wiring the ECO changed, with its length before and after; a report, not judged
.PHONY: eco-nets

eco-nets: $(ECO_GDS)
	@mkdir -p $(CHECKS)
	python3 scripts/eco_nets.py $(TOP_ROUTE)/final/6_final.def $(ECO_DEF) | tee $(CHECKS)/eco_nets.txt
