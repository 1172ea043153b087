CHECKS ?= build/checks
CHECK_CPUS ?= 12-14
CHECK_PIN = scripts/pin $(CHECK_CPUS)

# netlists: the routed slice, and the routed top once it is written, the placed top until then
SCAN_SLICE_NETLIST ?= build/route/ccl_slice/final/6_final.v
TOP_FINAL_NETLIST := build/toproute/final/6_final.v
SCAN_TOP_NETLIST ?= $(if $(wildcard $(TOP_FINAL_NETLIST)),$(TOP_FINAL_NETLIST),$(TOP)/place/3_place.v)

# RTL as the design descriptions list it, from a folder that a run may replace
RESET_RTL_DIR ?= rtl
reset_rtl = $(patsubst rtl/%,$(RESET_RTL_DIR)/%,$(1))

.PHONY: checks scan-shift scan-shift-slice scan-shift-top reset-x reset-x-rtl reset-x-netlist density-check

checks: scan-shift reset-x

# cell models for gate-level runs, L and SL cells included
$(CHECKS)/cells/asap7.v: scripts/scan_shift_cells.sh
	scripts/scan_shift_cells.sh $@

# scan chains traced in the netlist and flushed in shift mode
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(CHECKS)/cells/asap7.v
	$(CHECK_PIN) scripts/scan_shift.sh $(CHECKS)/scan_slice $< $(SCAN_SLICE_NETLIST)

scan-shift-top: $(CHECKS)/cells/asap7.v
	$(CHECK_PIN) scripts/scan_shift.sh $(CHECKS)/scan_top $< $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST)

# control outputs known after the shortest resets, from an unknown start
reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(CHECKS)/cells/asap7.v
	$(CHECK_PIN) scripts/reset_x.sh $(CHECKS)/reset_top top rtl $< $(call reset_rtl,$(TOP_RTL))
	$(CHECK_PIN) scripts/reset_x.sh $(CHECKS)/reset_slice slice rtl $< $(call reset_rtl,$(SLICE_RTL))

reset-x-netlist: $(CHECKS)/cells/asap7.v
	$(CHECK_PIN) scripts/reset_x.sh $(CHECKS)/reset_top_netlist top netlist $< $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST)
	$(CHECK_PIN) scripts/reset_x.sh $(CHECKS)/reset_slice_netlist slice netlist $< $(SCAN_SLICE_NETLIST)

# the stripe inputs' delay cells, and the hold check of each mode and corner that asks for each,
# on the wires that sign-off extracted (make top-signoff first); a report, not judged
STRIPE_HOLDS := $(CHECKS)/stripe_holds
STRIPE_SIGNOFF ?= $(TOP_ROUTE)/so_top
.PHONY: stripe-holds

stripe-holds: $(TOP_ROUTE)/final/6_final.gds
	@mkdir -p $(STRIPE_HOLDS)
	@for run in func_SS func_FF shift_SS shift_FF; do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  test -f $(STRIPE_SIGNOFF)/parasitics/$$corner.spef || { echo "no $(STRIPE_SIGNOFF)/parasitics/$$corner.spef"; exit 1; }; \
	  STRIPE_MODE=$$mode STRIPE_CORNER=$$corner STRIPE_DB=$(TOP_ROUTE)/final/6_final.odb \
	    STRIPE_SPEF=$(STRIPE_SIGNOFF)/parasitics/$$corner.spef STRIPE_SLICE_LIB=$(SLICE_VIEWS)/ccl_slice_$$corner.lib \
	    STRIPE_OUT=$(STRIPE_HOLDS)/$$run.tsv $(PIN) $(call route,scripts/stripe_holds.tcl,$(STRIPE_HOLDS)/$$run.log) || exit 1; \
	done
	python3 scripts/stripe_holds.py $(STRIPE_HOLDS) -o $(STRIPE_HOLDS)/stripe_holds.tsv | tee $(STRIPE_HOLDS)/summary.txt

# every hold cell of the slice and the top by the cause it serves, with the unshared clock path of
# each scan hop, in both modes at SS and FF on sign-off's wires (make top-signoff first); a report
# that fails when a run can't be read or a hold cell of the netlist goes unclassified
HOLD_CAUSES := $(CHECKS)/hold_causes
HOLD_SLICE_DB ?= $(SLICE_ROUTE)/final/6_final.odb
HOLD_SLICE_SIGNOFF ?= build/route/so_slice
HOLD_TOP_DB ?= $(TOP_ROUTE)/final/6_final.odb
HOLD_TOP_SIGNOFF ?= $(STRIPE_SIGNOFF)
HOLD_SLICE_VIEWS ?= $(SLICE_VIEWS)
hold_signoff_slice = $(HOLD_SLICE_SIGNOFF)
hold_signoff_top = $(HOLD_TOP_SIGNOFF)
hold_db_slice = $(HOLD_SLICE_DB)
hold_db_top = $(HOLD_TOP_DB)
.PHONY: hold-causes hold-causes-slice hold-causes-top

hold-causes: hold-causes-slice hold-causes-top

hold-causes-slice: $(HOLD_SLICE_DB)
hold-causes-top: $(HOLD_TOP_DB)
hold-causes-slice hold-causes-top: hold-causes-%:
	@mkdir -p $(HOLD_CAUSES)/$*
	@for run in func_SS func_FF shift_SS shift_FF; do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  test -f $(hold_signoff_$*)/parasitics/$$corner.spef || { echo "no $(hold_signoff_$*)/parasitics/$$corner.spef"; exit 1; }; \
	  HOLD_LEVEL=$* HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_DB=$(hold_db_$*) \
	    HOLD_SPEF=$(hold_signoff_$*)/parasitics/$$corner.spef HOLD_SLICE_LIB=$(HOLD_SLICE_VIEWS)/ccl_slice_$$corner.lib \
	    HOLD_OUT=$(HOLD_CAUSES)/$*/$$run.tsv $(PIN) $(call route,scripts/hold_causes.tcl,$(HOLD_CAUSES)/$*/$$run.log) || exit 1; \
	done
	python3 scripts/hold_causes.py $(HOLD_CAUSES)/$* --netlist $(dir $(hold_db_$*))6_final.v \
	  -o $(HOLD_CAUSES)/$*/cells.tsv > $(HOLD_CAUSES)/$*/summary.txt || { cat $(HOLD_CAUSES)/$*/summary.txt; false; }
	@cat $(HOLD_CAUSES)/$*/summary.txt

# the clk_pix tree by branch at SS and FF on sign-off's wires (make top-signoff first); a report
CLOCK_BRANCHES := $(CHECKS)/clock_branches
.PHONY: clock-branches

clock-branches: $(TOP_ROUTE)/final/6_final.gds
	@mkdir -p $(CLOCK_BRANCHES)
	@for corner in SS FF; do \
	  test -f $(STRIPE_SIGNOFF)/parasitics/$$corner.spef || { echo "no $(STRIPE_SIGNOFF)/parasitics/$$corner.spef"; exit 1; }; \
	  BRANCH_CORNER=$$corner BRANCH_DB=$(TOP_ROUTE)/final/6_final.odb BRANCH_SPEF=$(STRIPE_SIGNOFF)/parasitics/$$corner.spef \
	    BRANCH_SLICE_LIB=$(SLICE_VIEWS)/ccl_slice_$$corner.lib BRANCH_OUT=$(CLOCK_BRANCHES)/$$corner.tsv \
	    $(PIN) $(call route,scripts/clock_branches.tcl,$(CLOCK_BRANCHES)/$$corner.log) || exit 1; \
	done
	python3 scripts/clock_branches.py $(CLOCK_BRANCHES)/SS.tsv $(CLOCK_BRANCHES)/FF.tsv | tee $(CLOCK_BRANCHES)/branches.txt

# the density unit's edge flags and bin against the reference model, from the sources alone
density-check:
	$(CHECK_PIN) scripts/density_check.sh $(CHECKS)/density
