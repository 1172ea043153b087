PIN_SOURCES := pins
PIN_TABLES := doc/pins
PIN_LEVELS ?= ccl_slice ccl_top
PIN_DEF_ccl_slice ?= build/route/ccl_slice/final/6_final.def
PIN_DEF_ccl_top ?= build/toproute/final/6_final.def

.PHONY: pin-tables pin-check

# pin tables of each level from its pin source, with the supply pins of its routed DEF, which must exist
pin-tables:
	@mkdir -p $(PIN_TABLES)
	$(foreach level,$(PIN_LEVELS),python3 scripts/pin_order.py tables $(level) $(PIN_SOURCES)/$(level).csv \
	  $(PIN_DEF_$(level)) $(PIN_TABLES)/$(level).csv $(PIN_TABLES)/$(level).rst &&) true

# each level's signal pins against its pin source; every level is compared before the target fails
pin-check:
	@status=0; \
	$(foreach level,$(PIN_LEVELS),python3 scripts/pin_order.py check $(PIN_DEF_$(level)) \
	  $(PIN_SOURCES)/$(level).csv || status=1;) \
	exit $$status
