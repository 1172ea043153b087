# the bump table, written from the plan's numbers and held to the routed top; the check is run on a
# bad copy of each kind too, each of which it must fail
.PHONY: bump-plan bump-check top-ir-map

bump-plan:
	python3 scripts/bump_plan.py flow/ccl_top/setup.tcl $(BUMPS)

bump-check: $(TOP_ROUTE)/final/6_final.gds
	$(PIN) python3 scripts/check_bumps.py $(BUMPS) $(TOP_ROUTE)/final/6_final.def flow/ccl_top/setup.tcl
	$(PIN) python3 scripts/check_bumps_selftest.py $(BUMPS) $(TOP_ROUTE)/final/6_final.def flow/ccl_top/setup.tcl

# the top's drop map and bump currents at 1.25 times full load, from the instance power and the
# segment currents of the top's sign-off run. Sign-off writes no map, so the map comes from an own
# analysis of the same layout fed at the same points, with each slice's current spread over its V6
# arrays where sign-off draws it at one node.
TOP_IR_SCALE ?= 1.25
TOP_IR_MAP := $(TOP_ROUTE)/ir_map
top_power_mw = $(shell python3 -c 'import json; print(json.load(open("$(1)"))["figures"]["power_mw"])')

top-ir-map: $(TOP_ROUTE)/final/6_final.gds $(TOP_ROUTE)/so_top/report.json $(SLICE_SIGNOFF)
	@rm -rf $(TOP_IR_MAP) && mkdir -p $(TOP_IR_MAP)
	python3 scripts/bump_sources.py $(BUMPS) $(TOP_ROUTE)/final/6_final.def > $(TOP_IR_MAP)/sources.txt
	IRMAP_OUT=$(TOP_IR_MAP) IRMAP_DEF=$(TOP_ROUTE)/final/6_final.def IRMAP_SCALE=$(TOP_IR_SCALE) \
	  IRMAP_LEFS=$(TOP_ROUTE)/kit/ccl_slice.lef IRMAP_POWER=$(TOP_ROUTE)/so_top/power/instances.tsv \
	  IRMAP_SLICE_MW=$(call top_power_mw,$(SLICE_SIGNOFF)) IRMAP_SOURCES=$(TOP_IR_MAP)/sources.txt \
	  QT_QPA_PLATFORM=offscreen $(PIN) openroad -threads $(THREADS) -no_splash -gui -exit scripts/top_ir_map.tcl \
	  > $(TOP_IR_MAP)/ir_map.log 2>&1 || { tail -20 $(TOP_IR_MAP)/ir_map.log; false; }
	@grep -E '^FIGURE|mW at' $(TOP_IR_MAP)/ir_map.log
	python3 scripts/ir_map.py $(TOP_IR_MAP) $(BUMPS) $(TOP_IR_MAP)/ccl_top_ir_map.png
	cp $(TOP_IR_MAP)/ccl_top_ir_map.png runs/
	$(PIN) python3 scripts/bump_currents.py $(BUMPS) $(TOP_ROUTE)/final/6_final.def $(TOP_ROUTE)/so_top/ir \
	  $(call top_power_mw,$(TOP_ROUTE)/so_top/report.json) $(TOP_IR_SCALE) > $(TOP_IR_MAP)/bump_currents.txt \
	  || { cat $(TOP_IR_MAP)/bump_currents.txt; false; }
	@cat $(TOP_IR_MAP)/bump_currents.txt
	$(PIN) python3 scripts/bump_currents.py $(BUMPS) $(TOP_ROUTE)/final/6_final.def $(TOP_IR_MAP) \
	  $$(python3 -c 'print($(call top_power_mw,$(TOP_ROUTE)/so_top/report.json) * $(TOP_IR_SCALE))') 1 \
	  > $(TOP_IR_MAP)/bump_currents_spread.txt || { cat $(TOP_IR_MAP)/bump_currents_spread.txt; false; }
	@cat $(TOP_IR_MAP)/bump_currents_spread.txt
