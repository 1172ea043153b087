# spare cells of both routed levels held to their plans, and the check run on a bad copy of each kind
# too, each of which it must fail
SPARE_REPORTS ?= build/checks/spares
SPARE_GROUP := flow/lib/spare_group.csv
SPARE_DEF_ccl_slice ?= build/route/ccl_slice/final/6_final.def
SPARE_DEF_ccl_top ?= build/toproute/final/6_final.def
spare_lefs = $(call kit,$$cell_lefs)

.PHONY: spare-check spare-check-eco

spare-check: $(SPARE_DEF_ccl_slice) $(SPARE_DEF_ccl_top)
	@mkdir -p $(SPARE_REPORTS)
	$(CHECK_PIN) python3 scripts/check_spares.py $(SPARE_DEF_ccl_slice) flow/ccl_slice/spares.csv $(SPARE_GROUP) \
	  $(spare_lefs) --report $(SPARE_REPORTS)/ccl_slice.txt
	$(CHECK_PIN) python3 scripts/check_spares.py $(SPARE_DEF_ccl_top) flow/ccl_top/spares.csv $(SPARE_GROUP) \
	  $(spare_lefs) --report $(SPARE_REPORTS)/ccl_top.txt
	$(CHECK_PIN) python3 scripts/check_spares_selftest.py $(SPARE_DEF_ccl_slice) flow/ccl_slice/spares.csv \
	  $(SPARE_GROUP) $(spare_lefs)
	$(CHECK_PIN) python3 scripts/check_spares_selftest.py $(SPARE_DEF_ccl_top) flow/ccl_top/spares.csv \
	  $(SPARE_GROUP) $(spare_lefs)

# a layout after a metal fix, with the spares that the fix took listed one a line
ECO_LEVEL ?= ccl_top
ECO_DEF ?=
ECO_USED ?=

spare-check-eco: $(ECO_DEF) $(ECO_USED)
	@test -n "$(ECO_DEF)" -a -n "$(ECO_USED)" || { echo "spare-check-eco: ECO_DEF and ECO_USED must be set"; false; }
	@mkdir -p $(SPARE_REPORTS)
	$(CHECK_PIN) python3 scripts/check_spares.py $(ECO_DEF) flow/$(ECO_LEVEL)/spares.csv $(SPARE_GROUP) \
	  $(spare_lefs) --used $(ECO_USED) --report $(SPARE_REPORTS)/$(ECO_LEVEL)_eco.txt
