HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
TOP_VIEWS := $(HANDOFF_WORK)/ccl_top_views
SLICE_ROUTED_VIEWS := $(SLICE_ROUTE)/views
VIEW_CORNERS := SS TT FF

# the sign-off runs whose parasitics are handed off; each must have judged the layout that the final
# folder holds now
HANDOFF_SLICE_RUN ?= $(patsubst %/report.json,%,$(SLICE_SIGNOFF))
HANDOFF_TOP_RUN ?= $(ECO_SIGNOFF)
HANDOFF_BASE_RUN ?= $(TOP_ROUTE)/so_top
HANDOFF_SLICE_PARASITICS ?= $(HANDOFF_SLICE_RUN)/parasitics
HANDOFF_TOP_PARASITICS ?= $(HANDOFF_TOP_RUN)/parasitics
signoff_corners = $(shell python3 scripts/handoff_check.py corners signoff/$(1).toml)

level_sdc = constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

# source=destination, the destination under $(HANDOFF); the top goes as its ECO revision, with the
# base's GDS beside it for the layers that the ECO keeps
HANDOFF_COPIES = \
  $(SLICE_ROUTE)/final/6_final.gds=ccl_slice/ccl_slice.gds \
  $(SLICE_ROUTED_VIEWS)/ccl_slice.lef=ccl_slice/ccl_slice.lef \
  $(foreach corner,$(VIEW_CORNERS),$(SLICE_ROUTED_VIEWS)/ccl_slice_$(corner).lib=ccl_slice/ccl_slice_$(corner).lib) \
  $(SLICE_ROUTE)/final/6_final.v=ccl_slice/ccl_slice.v \
  $(foreach corner,$(call signoff_corners,ccl_slice),$(HANDOFF_SLICE_PARASITICS)/$(corner).spef=ccl_slice/ccl_slice_$(corner).spef) \
  $(ECO_GDS)=ccl_top/ccl_top.gds \
  $(TOP_ROUTE)/final/6_final.gds=ccl_top/ccl_top_base.gds \
  $(TOP_VIEWS)/ccl_top.lef=ccl_top/ccl_top.lef \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/ccl_top_$(corner).lib=ccl_top/ccl_top_$(corner).lib) \
  $(ECO_NETLIST)=ccl_top/ccl_top.v \
  $(BUMPS)=ccl_top/ccl_top_bumps.csv \
  $(foreach corner,$(call signoff_corners,ccl_top),$(HANDOFF_TOP_PARASITICS)/$(corner).spef=ccl_top/ccl_top_$(corner).spef)
HANDOFF_LAYOUT_INPUTS = $(ECO_BASE).odb $(call level_sdc,ccl_slice) $(call level_sdc,ccl_top) \
  $(filter-out $(TOP_VIEWS)/% %.spef,$(foreach copy,$(HANDOFF_COPIES),$(firstword $(subst =, ,$(copy)))))

# hand-off constraints, one for each level, mode and corner, with the clock arrival of the sign-off
# run folded into the port delays, so that a timer without the sign-off procedures sees the same
# required times at the ports
HANDOFF_SDC := $(HANDOFF_WORK)/sdc
HANDOFF_CHECK := $(HANDOFF_WORK)/sdc_check
SDC_MODES := func shift
SDC_CHECK_LEVELS ?= ccl_slice ccl_top
SDC_CHECK_MODES ?= $(SDC_MODES)
SDC_CHECK_CORNERS ?= SS TT FF
SDC_TOLERANCE_PS ?= 3
TIMER ?= openroad
TIMER_THREADS ?= 2

handoff_run_ccl_slice = $(HANDOFF_SLICE_RUN)
handoff_run_ccl_top = $(HANDOFF_TOP_RUN)
handoff_parasitics_ccl_slice = $(HANDOFF_SLICE_PARASITICS)
handoff_parasitics_ccl_top = $(HANDOFF_TOP_PARASITICS)
handoff_netlist_ccl_slice = $(SLICE_ROUTE)/final/6_final.v
handoff_netlist_ccl_top = $(ECO_NETLIST)
handoff_libs_ccl_top = $(SLICE_ROUTED_VIEWS)/ccl_slice_$(1).lib
handoff_lefs_ccl_top = $(SLICE_ROUTED_VIEWS)/ccl_slice.lef
handoff_sdc_files = $(foreach mode,$(SDC_MODES),$(foreach corner,$(call signoff_corners,$(1)),$(1)_$(mode)_$(corner).sdc))

# the sign-off run reads its own copies of the flop libraries, whose clock gate arcs carry no
# condition, and a check that is to agree with it must time the same arcs
signoff_libs = $(foreach lib,$(call kit,[cell_libs $(2)] $$macro_libs),$(firstword $(wildcard $(1)/liberty$(lib:.gz=)) $(lib)))

# $(call port_session,LEVEL,CORNER,SDC,OUT,ARRIVALS)
port_session = PORT_LEVEL=$(1) PORT_CORNER=$(2) PORT_SDC=$(3) PORT_OUT=$(4) PORT_ARRIVALS="$(5)" \
  PORT_NETLIST=$(handoff_netlist_$(1)) PORT_SPEF=$(handoff_parasitics_$(1))/$(2).spef \
  PORT_LIBS="$(call signoff_libs,$(handoff_run_$(1)),$(2)) $(call handoff_libs_$(1),$(2))" \
  PORT_LEFS="$(call kit,$$tech_lef $$cell_lefs $$macro_lefs) $(handoff_lefs_$(1))" \
  $(PIN) $(TIMER) -threads $(TIMER_THREADS) -no_splash -exit scripts/handoff_sdc_check.tcl > $(4).log 2>&1 \
  || { tail -3 $(4).log; false; }

# arrival at the sign-off run's reference registers, timed with the project constraints less their
# port delays
define handoff_sdc_rule
$(HANDOFF_SDC)/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc $(handoff_run_$(1))/report.json \
  $(handoff_parasitics_$(1))/$(3).spef scripts/handoff_sdc.py scripts/handoff_sdc_check.tcl | handoff-inputs
	@mkdir -p $$(@D)
	@$(PIN) python3 scripts/handoff_sdc.py base $$< -o $$(@:.sdc=.base)
	@arrivals="$$$$($(PIN) python3 scripts/handoff_sdc.py pins $(handoff_run_$(1)) $(2) $(3))" && \
	  $$(call port_session,$(1),$(3),$$(@:.sdc=.base),$$(@:.sdc=.arrivals),$$$$arrivals)
	@$(PIN) python3 scripts/handoff_sdc.py write $$< --run $(handoff_run_$(1)) --mode $(2) --corner $(3) \
	  --arrivals $$(@:.sdc=.arrivals) -o $$@
endef
$(foreach level,ccl_slice ccl_top,$(foreach mode,$(SDC_MODES),$(foreach corner,$(call signoff_corners,$(level)),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

HANDOFF_SDC_NAMES = $(foreach level,ccl_slice ccl_top,$(addprefix $(level)/,$(call handoff_sdc_files,$(level))))
HANDOFF_SDC_FILES = $(addprefix $(HANDOFF_SDC)/,$(notdir $(HANDOFF_SDC_NAMES)))

.PHONY: handoff handoff-inputs handoff-sdc handoff-sdc-check

# every input is checked before anything is written, and every miss is listed
handoff-inputs:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	$(PIN) python3 scripts/handoff_check.py present $(HANDOFF_LAYOUT_INPUTS) || status=1; \
	$(PIN) python3 scripts/handoff_check.py stamp $(SLICE_ROUTE)/views.hash $(SLICE_ROUTE)/final/ \
	  "the slice's views are older than its layout" || status=1; \
	$(PIN) python3 scripts/handoff_check.py stamp $(TOP_ROUTE)/final.hash $(SLICE_ROUTE)/ \
	  "the top was finished with another slice" || status=1; \
	$(PIN) python3 scripts/handoff_check.py stamp $(ECO_DIR)/inputs.hash $(TOP_ROUTE)/final/ \
	  "the ECO was made on another base" || status=1; \
	$(PIN) python3 scripts/check_bumps.py $(BUMPS) $(ECO_DEF) flow/ccl_top/setup.tcl || status=1; \
	$(PIN) python3 scripts/handoff_check.py signoff ccl_slice --folder $(HANDOFF_SLICE_RUN) \
	  --parasitics $(HANDOFF_SLICE_PARASITICS) --corners $(call signoff_corners,ccl_slice) \
	  --judged $(SLICE_ROUTE)/final/6_final.def $(SLICE_ROUTE)/final/6_final.gds $(call level_sdc,ccl_slice) || status=1; \
	$(PIN) python3 scripts/handoff_check.py signoff ccl_top --name ccl_top_eco --folder $(HANDOFF_TOP_RUN) \
	  --parasitics $(HANDOFF_TOP_PARASITICS) --corners $(call signoff_corners,ccl_top) \
	  --judged $(ECO_DEF) $(ECO_GDS) $(call level_sdc,ccl_top) || status=1; \
	$(PIN) python3 scripts/handoff_check.py signoff ccl_top --folder $(HANDOFF_BASE_RUN) \
	  --parasitics $(HANDOFF_BASE_RUN)/parasitics --corners $(call signoff_corners,ccl_top) \
	  --judged $(TOP_ROUTE)/final/6_final.def $(TOP_ROUTE)/final/6_final.gds $(call level_sdc,ccl_top) || status=1; \
	exit $$status

# top abstract and timing models from the routed database, with the slice as its routed views and
# the top's own sign-off parasitics, one corner a session
$(HANDOFF_WORK)/ccl_top_views.hash: handoff-inputs FORCE
	@$(STAMP) $@ $(ECO_BASE).odb \
	  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP_PARASITICS)/$(corner).spef $(SLICE_ROUTED_VIEWS)/ccl_slice_$(corner).lib) \
	  $(TOP_SETUP) flow/ccl_top/views.tcl constraints/ccl_top_func.sdc

$(TOP_VIEWS)/ccl_top.lef: $(HANDOFF_WORK)/ccl_top_views.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	grep -v set_driving_cell constraints/ccl_top_func.sdc > $(@D)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(@D) VIEW_SPEF=$(HANDOFF_TOP_PARASITICS)/$$corner.spef SLICE_VIEWS=$(SLICE_ROUTED_VIEWS) \
	    VIEW_DB=$(ECO_BASE).odb \
	    $(PIN) $(call route,flow/ccl_top/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done

handoff-sdc: $(HANDOFF_SDC_FILES)

# the folder is emptied first and the manifest written last, so a folder without a manifest is unfinished
handoff: handoff-inputs $(TOP_VIEWS)/ccl_top.lef $(HANDOFF_SDC_FILES)
	@rm -rf $(HANDOFF)/ccl_slice $(HANDOFF)/ccl_top $(HANDOFF)/MANIFEST.txt
	@mkdir -p $(HANDOFF)/ccl_slice $(HANDOFF)/ccl_top
	@: > $(HANDOFF_WORK)/sources.txt
	@for copy in $(HANDOFF_COPIES); do \
	  cp $${copy%%=*} $(HANDOFF)/$${copy#*=} || exit 1; \
	  printf '%s\t%s\n' $${copy#*=} $${copy%%=*} >> $(HANDOFF_WORK)/sources.txt; \
	done
	@for name in $(HANDOFF_SDC_NAMES); do \
	  cp $(HANDOFF_SDC)/$$(basename $$name) $(HANDOFF)/$$name || exit 1; \
	  printf '%s\t%s\n' $$name "$$(sed -n '1s/^# generated by //p' $(HANDOFF)/$$name)" >> $(HANDOFF_WORK)/sources.txt; \
	done
	@$(PIN) python3 scripts/handoff_check.py sdc $(HANDOFF)/ccl_slice/*.sdc $(HANDOFF)/ccl_top/*.sdc
	@$(PIN) python3 scripts/handoff_check.py netlist $(HANDOFF)/ccl_slice/ccl_slice.v -o $(HANDOFF)/ccl_slice/ccl_slice_logic.v \
	  -l $(LIBS_SS)
	@$(PIN) python3 scripts/handoff_check.py netlist $(HANDOFF)/ccl_top/ccl_top.v -o $(HANDOFF)/ccl_top/ccl_top_logic.v \
	  -l $(LIBS_SS) $(HANDOFF)/ccl_slice/ccl_slice_SS.lib
	@printf '%s\t%s\n' ccl_slice/ccl_slice_logic.v "$(SLICE_ROUTE)/final/6_final.v less physical-only cells" \
	  ccl_top/ccl_top_logic.v "$(ECO_NETLIST) less physical-only cells" >> $(HANDOFF_WORK)/sources.txt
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
	  --layout ccl_slice=$(SLICE_ROUTE)/final ccl_top=$(ECO_DIR) "ccl_top base=$(TOP_ROUTE)/final" \
	  --signoff ccl_slice=$(HANDOFF_SLICE_RUN) ccl_top=$(HANDOFF_TOP_RUN) "ccl_top base=$(HANDOFF_BASE_RUN)" \
	  --note "ccl_top=the ECO revision (ERROR bit 3), flow/ccl_top/eco_error_overflow.tcl on the base's \
	    $(TOP_ROUTE)/final/6_final.odb: ccl_top.gds, .v, .lef, .lib, .spef and the constraints" \
	    "ccl_top base=ccl_top_base.gds, the base revision's top: cells, fill and M6 to M9 equal to the ECO revision's" \
	    "ccl_top views=flow/ccl_top/views.tcl on $(ECO_BASE).odb with the slice views of \
	    $(SLICE_ROUTED_VIEWS) and the parasitics of $(HANDOFF_TOP_PARASITICS), logs in $(TOP_VIEWS)"

# port slacks with the hand-off constraints against those with the project's, which count from the
# sign-off run's reference registers as its own sessions do, and against the sign-off run's own output
# ports
define handoff_check_rule
handoff-sdc-check: handoff-sdc-check-$(1)-$(2)-$(3)
.PHONY: handoff-sdc-check-$(1)-$(2)-$(3)
handoff-sdc-check-$(1)-$(2)-$(3):
	@mkdir -p $(HANDOFF_CHECK)
	@$(PIN) python3 scripts/handoff_check.py sdc $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
	@$$(call port_session,$(1),$(3),constraints/$(1)_$(2).sdc,$(HANDOFF_CHECK)/$(1)_$(2)_$(3).project)
	@PORT_STANDALONE=1 $$(call port_session,$(1),$(3),$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc,$(HANDOFF_CHECK)/$(1)_$(2)_$(3).handoff)
	@$(PIN) python3 scripts/handoff_check.py slacks $(HANDOFF_CHECK)/$(1)_$(2)_$(3).project \
	  $(HANDOFF_CHECK)/$(1)_$(2)_$(3).handoff --signoff $(handoff_run_$(1))/timing/$(2)/$(3)/sta.tsv \
	  --tolerance $(SDC_TOLERANCE_PS)
endef
$(foreach level,$(SDC_CHECK_LEVELS),$(foreach mode,$(SDC_CHECK_MODES),$(foreach corner,$(SDC_CHECK_CORNERS),\
  $(eval $(call handoff_check_rule,$(level),$(mode),$(corner))))))
