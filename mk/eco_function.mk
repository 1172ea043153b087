ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_TREES := rtl tb model
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-sources eco-synth eco-function eco-function-full eco-frozen-bench

# the frozen sources with the ECO's patches, and a design description that points at them
eco-sources:
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; false; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SRC) $(ECO_SRC)/design.json $(ECO_TREES)

# top synthesis of the patched RTL, as for the frozen top; the slice's views are taken as built and
# not remade, since the ECO leaves the slice alone
eco-synth: $(ECO)/synth/netlist.v

$(ECO)/synth.hash: eco-sources $(BUILD)/versions.txt $(KIT_LEF)
	@$(STAMP) $@ $(BUILD)/versions.txt $(SLICE)/abstract/ccl_slice_SS.lib tools/synth.tcl tools/tools.mk \
	  flow/lib/kit.tcl constraints/ccl_top_func.sdc $(ECO_RTL)

$(ECO)/synth/netlist.v: $(ECO)/synth.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_BLOCKS=ccl_slice SYNTH_BLOCK_LIBS=$(SLICE)/abstract/ccl_slice_SS.lib \
	  $(PIN) $(call synthesize,ccl_top,constraints/ccl_top_func.sdc,$(@D),$(ECO_RTL)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; false; }

# the ECO's function: the patched bench and model on the patched RTL
eco-function: eco-sources
	signoff run signoff/ccl_top_eco.toml --only lock,design,bench --out $(ECO)/function

eco-function-full: eco-sources
	signoff run signoff/ccl_top_eco.toml --only lock,design,bench,coverage,mutants --out $(ECO)/function_full

# the frozen bench and model on the patched RTL, passing only while the run ends as recorded below;
# that bench reads ERROR with OVERFLOW set in test=swaths, after the framing error on slice 1, and in
# test=registers from the accesses in DRAIN on, and expects bit 3 clear in both
FROZEN_BENCH := $(ECO)/frozen_bench

define FROZEN_BENCH_OUTCOME
design pass
run/test=swaths,verilator+rand+reset+2,verilator+seed+5: BENCH FAIL 2 errors in swaths, after: ERROR at 34083.000 ns: ERROR reads 00000208 after a framing error on slice 1, the model expects 00000200
run/test=registers,reg_period_ns=9.73,verilator+rand+reset+2,verilator+seed+7: BENCH FAIL 11 errors in registers, after: ERROR at 33299.000 ns: DRAIN: config write: register 003 reads 00000009, expected 00000001
endef
export FROZEN_BENCH_OUTCOME

eco-frozen-bench: eco-sources
	rm -rf $(FROZEN_BENCH) && mkdir -p $(FROZEN_BENCH)
	python3 scripts/eco_design.py design.json $(ECO_SRC) $(FROZEN_BENCH)/design.json rtl
	sed 's|^design = .*|design = "$(FROZEN_BENCH)/design.json"|' signoff/ccl_top_eco.toml > $(FROZEN_BENCH)/ccl_top_frozen_bench.toml
	-signoff run $(FROZEN_BENCH)/ccl_top_frozen_bench.toml --only design,bench --out $(FROZEN_BENCH)/run \
	  > $(FROZEN_BENCH)/run.log 2>&1
	python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; print("design", checks["design"]["status"]); \
	  [print(item["name"] + ": " + item["text"].split("; see ")[0]) for item in checks["bench"]["items"] if item["status"] != "pass"]' \
	  $(FROZEN_BENCH)/run/report.json > $(FROZEN_BENCH)/outcome.txt
	printf '%s\n' "$$FROZEN_BENCH_OUTCOME" | diff - $(FROZEN_BENCH)/outcome.txt
