# size of every unit synthesized alone, and of each routed level by kind of cell
SIZE_CPUS ?= 1-2
SIZE_THREADS ?= 2
.PHONY: unit-sizes placed-cells

# compares with the level synthesis already in $(BUILD), and fails where there is none
unit-sizes:
	SYNTH=$(SYNTH) SIZE_THREADS=$(SIZE_THREADS) SIZE_DIR=build/size/units scripts/pin $(SIZE_CPUS) tools/unit_sizes.sh

placed-cells: $(ROUTED_SLICE)/6_final.def $(ROUTED_TOP)/6_final.def
	scripts/pin $(SIZE_CPUS) python3 scripts/placed_cells.py $^
