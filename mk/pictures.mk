PICTURES ?= build/pictures
PICTURE_GDS ?= build/toproute/final/6_final.gds
KLAYOUT ?= klayout

.PHONY: top-pictures

# the routed top with its own cells and wires, whole and at the channel between slices 3 and 4; the GDS
# is not a prerequisite, since its rule would route the top again whenever a setting changed
top-pictures:
	@test -f $(PICTURE_GDS) || { echo "no $(PICTURE_GDS): run make top-final first"; false; }
	@mkdir -p $(PICTURES)
	$(PIN) $(KLAYOUT) -zz -r scripts/top_pictures.py -rd gds=$(PICTURE_GDS) -rd full=$(PICTURES)/ccl_top_routed.png \
	  -rd close=$(PICTURES)/ccl_top_spine.png > $(PICTURES)/top_pictures.log 2>&1 \
	  || { tail -20 $(PICTURES)/top_pictures.log; false; }
	cp $(PICTURES)/ccl_top_routed.png $(PICTURES)/ccl_top_spine.png runs/

# the top's clk_pix tree: the tree viewer's drawing of latency against the sinks, which needs the GUI,
# and the clock nets over the cells, whole and at the channel between slices 3 and 4
CLOCK_PICTURE_ENV = PICTURE_DEF=$(TOP_ROUTE)/final/6_final.def PICTURE_LEFS=$(TOP_ROUTE)/kit/ccl_slice.lef \
  PICTURE_LIBS=$(SLICE_VIEWS)/ccl_slice_SS.lib QT_QPA_PLATFORM=offscreen
.PHONY: clock-pictures

clock-pictures:
	@test -f $(TOP_ROUTE)/final/6_final.def || { echo "no $(TOP_ROUTE)/final/6_final.def: run make top-final first"; false; }
	@mkdir -p $(PICTURES)
	$(CLOCK_PICTURE_ENV) PICTURE_SPEF=$(TOP_ROUTE)/final/6_final.spef PICTURE_SDC=constraints/ccl_top_func.sdc \
	  PICTURE_TREE=$(PICTURES)/ccl_top_clock_tree.png $(PIN) openroad -no_splash -gui -exit flow/lib/clock_picture.tcl \
	  > $(PICTURES)/clock_tree.log 2>&1 || { tail -20 $(PICTURES)/clock_tree.log; false; }
	$(CLOCK_PICTURE_ENV) PICTURE_LAYOUT=$(PICTURES)/ccl_top_clock_nets.png PICTURE_CLOSE=$(PICTURES)/ccl_top_clock_spine.png \
	  PICTURE_AREA="400 0 700 40" $(PIN) openroad -no_splash -exit flow/lib/clock_picture.tcl \
	  > $(PICTURES)/clock_nets.log 2>&1 || { tail -20 $(PICTURES)/clock_nets.log; false; }
	@for picture in ccl_top_clock_tree ccl_top_clock_nets ccl_top_clock_spine; do \
	  test -s $(PICTURES)/$$picture.png || { echo "no $(PICTURES)/$$picture.png"; exit 1; }; done
	cp $(PICTURES)/ccl_top_clock_tree.png $(PICTURES)/ccl_top_clock_nets.png $(PICTURES)/ccl_top_clock_spine.png runs/

# the slice's congestion at global route, from the placement after the route stage's repair
SLICE_CONGESTION_LEFS = $(call kit,$$macro_lefs)
.PHONY: slice-congestion

slice-congestion:
	@test -f $(SLICE_ROUTE)/route/5_1_global.def || { echo "no $(SLICE_ROUTE)/route/5_1_global.def: run make slice-route first"; false; }
	@mkdir -p $(PICTURES)
	HEATMAP_DEF=$(SLICE_ROUTE)/route/5_1_global.def HEATMAP_LAYERS=M2-M6 HEATMAP_CLOCK_LAYERS=M4-M6 \
	  HEATMAP_CSV=$(PICTURES)/ccl_slice_congestion.csv QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_splash -gui -exit scripts/congestion_heatmap.tcl > $(PICTURES)/slice_congestion.log 2>&1 \
	  || { tail -20 $(PICTURES)/slice_congestion.log; false; }
	python3 scripts/congestion_map.py $(PICTURES)/ccl_slice_congestion.csv $(SLICE_ROUTE)/route/5_1_global.def \
	  $(SLICE_CONGESTION_LEFS) $(PICTURES)/ccl_slice_congestion.png
	cp $(PICTURES)/ccl_slice_congestion.png runs/

# the top's congestion at global route, from the placement after the route stage's repair, on the
# layers that the top routes signals on
TOP_CONGESTION_DEF ?= $(TOP_ROUTE)/route/5_1_global.def
TOP_CONGESTION_NAME ?= ccl_top_congestion
.PHONY: top-congestion

top-congestion:
	@test -f $(TOP_CONGESTION_DEF) || { echo "no $(TOP_CONGESTION_DEF): run make top-route first"; false; }
	@mkdir -p $(PICTURES)
	HEATMAP_DEF=$(TOP_CONGESTION_DEF) HEATMAP_LAYERS=M2-M7 HEATMAP_CLOCK_LAYERS=M4-M7 \
	  HEATMAP_LEFS=$(TOP_ROUTE)/kit/ccl_slice.lef HEATMAP_CSV=$(PICTURES)/$(TOP_CONGESTION_NAME).csv QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_splash -gui -exit scripts/congestion_heatmap.tcl > $(PICTURES)/$(TOP_CONGESTION_NAME).log 2>&1 \
	  || { tail -20 $(PICTURES)/$(TOP_CONGESTION_NAME).log; false; }
	python3 scripts/congestion_map.py $(PICTURES)/$(TOP_CONGESTION_NAME).csv $(TOP_CONGESTION_DEF) \
	  $(SLICE_CONGESTION_LEFS) $(TOP_ROUTE)/kit/ccl_slice.lef $(PICTURES)/$(TOP_CONGESTION_NAME).png
