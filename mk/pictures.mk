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
