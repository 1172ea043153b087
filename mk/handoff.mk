HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
TOP_VIEWS := $(HANDOFF_WORK)/ccl_top_views
SLICE_ROUTED_VIEWS := $(SLICE_ROUTE)/views
VIEW_CORNERS := SS TT FF

# the sign-off runs whose parasitics are handed off; each must have judged the layout that the final
# folder holds now
HANDOFF_SLICE_RUN ?= $(patsubst %/report.json,%,$(SLICE_SIGNOFF))
HANDOFF_TOP_RUN ?= $(TOP_ROUTE)/so_top
HANDOFF_SLICE_PARASITICS ?= $(HANDOFF_SLICE_RUN)/parasitics
HANDOFF_TOP_PARASITICS ?= $(HANDOFF_TOP_RUN)/parasitics
signoff_corners = $(shell python3 scripts/handoff_check.py corners signoff/$(1).toml)

level_sdc = constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

# source=destination, the destination under $(HANDOFF)
HANDOFF_COPIES = \
  $(SLICE_ROUTE)/final/6_final.gds=ccl_slice/ccl_slice.gds \
  $(SLICE_ROUTED_VIEWS)/ccl_slice.lef=ccl_slice/ccl_slice.lef \
  $(foreach corner,$(VIEW_CORNERS),$(SLICE_ROUTED_VIEWS)/ccl_slice_$(corner).lib=ccl_slice/ccl_slice_$(corner).lib) \
  $(SLICE_ROUTE)/final/6_final.v=ccl_slice/ccl_slice.v \
  $(foreach corner,$(call signoff_corners,ccl_slice),$(HANDOFF_SLICE_PARASITICS)/$(corner).spef=ccl_slice/ccl_slice_$(corner).spef) \
  $(foreach sdc,$(call level_sdc,ccl_slice),$(sdc)=ccl_slice/$(notdir $(sdc))) \
  $(TOP_ROUTE)/final/6_final.gds=ccl_top/ccl_top.gds \
  $(TOP_VIEWS)/ccl_top.lef=ccl_top/ccl_top.lef \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/ccl_top_$(corner).lib=ccl_top/ccl_top_$(corner).lib) \
  $(TOP_ROUTE)/final/6_final.v=ccl_top/ccl_top.v \
  $(foreach corner,$(call signoff_corners,ccl_top),$(HANDOFF_TOP_PARASITICS)/$(corner).spef=ccl_top/ccl_top_$(corner).spef) \
  $(foreach sdc,$(call level_sdc,ccl_top),$(sdc)=ccl_top/$(notdir $(sdc)))
HANDOFF_LAYOUT_INPUTS = $(TOP_ROUTE)/final/6_final.odb \
  $(filter-out $(TOP_VIEWS)/% %.spef,$(foreach copy,$(HANDOFF_COPIES),$(firstword $(subst =, ,$(copy)))))

.PHONY: handoff handoff-inputs

# every input is checked before anything is written, and every miss is listed
handoff-inputs:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	$(PIN) python3 scripts/handoff_check.py present $(HANDOFF_LAYOUT_INPUTS) || status=1; \
	$(PIN) python3 scripts/handoff_check.py stamp $(SLICE_ROUTE)/views.hash $(SLICE_ROUTE)/final/ \
	  "the slice's views are older than its layout" || status=1; \
	$(PIN) python3 scripts/handoff_check.py stamp $(TOP_ROUTE)/final.hash $(SLICE_ROUTE)/ \
	  "the top was finished with another slice" || status=1; \
	$(PIN) python3 scripts/handoff_check.py signoff ccl_slice --folder $(HANDOFF_SLICE_RUN) \
	  --parasitics $(HANDOFF_SLICE_PARASITICS) --corners $(call signoff_corners,ccl_slice) \
	  --judged $(SLICE_ROUTE)/final/6_final.def $(SLICE_ROUTE)/final/6_final.gds $(call level_sdc,ccl_slice) || status=1; \
	$(PIN) python3 scripts/handoff_check.py signoff ccl_top --folder $(HANDOFF_TOP_RUN) \
	  --parasitics $(HANDOFF_TOP_PARASITICS) --corners $(call signoff_corners,ccl_top) \
	  --judged $(TOP_ROUTE)/final/6_final.def $(TOP_ROUTE)/final/6_final.gds $(call level_sdc,ccl_top) || status=1; \
	exit $$status

# top abstract and timing models from the routed database, with the slice as its routed views and
# the top's own sign-off parasitics, one corner a session
$(HANDOFF_WORK)/ccl_top_views.hash: handoff-inputs FORCE
	@$(STAMP) $@ $(TOP_ROUTE)/final/6_final.odb \
	  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP_PARASITICS)/$(corner).spef $(SLICE_ROUTED_VIEWS)/ccl_slice_$(corner).lib) \
	  $(TOP_SETUP) flow/ccl_top/views.tcl constraints/ccl_top_func.sdc

$(TOP_VIEWS)/ccl_top.lef: $(HANDOFF_WORK)/ccl_top_views.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	grep -v set_driving_cell constraints/ccl_top_func.sdc > $(@D)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_SPEF=$(HANDOFF_TOP_PARASITICS)/$$corner.spef SLICE_VIEWS=$(SLICE_ROUTED_VIEWS) \
	    $(PIN) $(call route,flow/ccl_top/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done

# the folder is emptied first and the manifest written last, so a folder without a manifest is unfinished
handoff: handoff-inputs $(TOP_VIEWS)/ccl_top.lef
	@rm -rf $(HANDOFF)/ccl_slice $(HANDOFF)/ccl_top $(HANDOFF)/MANIFEST.txt
	@mkdir -p $(HANDOFF)/ccl_slice $(HANDOFF)/ccl_top
	@: > $(HANDOFF_WORK)/sources.txt
	@for copy in $(HANDOFF_COPIES); do \
	  cp $${copy%%=*} $(HANDOFF)/$${copy#*=} || exit 1; \
	  printf '%s\t%s\n' $${copy#*=} $${copy%%=*} >> $(HANDOFF_WORK)/sources.txt; \
	done
	@$(PIN) python3 scripts/handoff_check.py netlist $(HANDOFF)/ccl_slice/ccl_slice.v -o $(HANDOFF)/ccl_slice/ccl_slice_logic.v \
	  -l $(LIBS_SS)
	@$(PIN) python3 scripts/handoff_check.py netlist $(HANDOFF)/ccl_top/ccl_top.v -o $(HANDOFF)/ccl_top/ccl_top_logic.v \
	  -l $(LIBS_SS) $(HANDOFF)/ccl_slice/ccl_slice_SS.lib
	@printf '%s\t%s\n' ccl_slice/ccl_slice_logic.v "$(SLICE_ROUTE)/final/6_final.v less physical-only cells" \
	  ccl_top/ccl_top_logic.v "$(TOP_ROUTE)/final/6_final.v less physical-only cells" >> $(HANDOFF_WORK)/sources.txt
	@$(PIN) python3 scripts/handoff_check.py present $$(sed -e 's|\t.*||' -e 's|^|$(HANDOFF)/|' $(HANDOFF_WORK)/sources.txt)
	@for level in ccl_slice ccl_top; do \
	  $(PIN) python3 scripts/handoff_check.py liberty $$level $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$$level/$${level}_$(corner).lib) \
	    || exit 1; \
	  $(PIN) python3 scripts/handoff_check.py pins $$level $(HANDOFF)/$$level/$$level.v $(HANDOFF)/$$level/$$level.lef \
	    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$$level/$${level}_$(corner).lib) || exit 1; \
	done
	@$(PIN) python3 scripts/handoff_check.py gds ccl_top $(HANDOFF)/ccl_top/ccl_top.gds $(HANDOFF)/ccl_top/ccl_top.v \
	  ccl_slice $(HANDOFF)/ccl_slice/ccl_slice.gds
	@$(PIN) python3 scripts/handoff_check.py manifest $(HANDOFF) $(HANDOFF_WORK)/sources.txt \
	  --layout ccl_slice=$(SLICE_ROUTE)/final ccl_top=$(TOP_ROUTE)/final \
	  --signoff ccl_slice=$(HANDOFF_SLICE_RUN) ccl_top=$(HANDOFF_TOP_RUN) \
	  --note "ccl_top views=flow/ccl_top/views.tcl on $(TOP_ROUTE)/final/6_final.odb with the slice views of \
	    $(SLICE_ROUTED_VIEWS) and the parasitics of $(HANDOFF_TOP_PARASITICS), logs in $(TOP_VIEWS)"
