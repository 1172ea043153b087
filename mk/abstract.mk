ABSTRACT_DEF ?= build/route/ccl_slice/final/6_final.def
ABSTRACT_LOG ?= build/checks/abstract_slice.log
ABSTRACT_MACRO := fakeregfile_128x64

.PHONY: abstract-check

# the routed slice against the kit's own abstract of the statistics table, whose supply bars the flow's
# copy cuts back
abstract-check: $(KIT_LEF)
	@test -f $(ABSTRACT_DEF) || { echo "no $(ABSTRACT_DEF): run make slice-final first"; false; }
	@mkdir -p $(dir $(ABSTRACT_LOG))
	@$(PIN) openroad -threads 1 -python -no_splash -exit scripts/abstract_shorts.py \
	  $(PLATFORM_DIR)/lef/$(ABSTRACT_MACRO).lef $(KIT_LEF) $(ABSTRACT_DEF) \
	  $(call kit,$$tech_lef $$cell_lefs $$macro_lefs) \
	  > $(ABSTRACT_LOG) 2>&1; status=$$?; grep -v -e '^\[INFO' -e 'ORD-0039' $(ABSTRACT_LOG); exit $$status
