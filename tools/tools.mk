SYNTH := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIV := eqcheck

THREADS ?= 8
export SYNTH_THREADS = $(THREADS)

# $(call synthesize,TOP,SDC,OUT_DIR,RTL_FILES)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4)

# $(call route,SCRIPT,LOG)
route = $(ROUTER) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); false; }

# $(call equiv_reference,TOP,OUT_FILE,LIBS,RTL_FILES): the RTL as the golden side, less its scan outputs
equiv_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out \
  --findings $(2).findings -o $(2) $(4)

# $(call equiv_job,TOP,CLOCKS,RESET,LIBS,OUT_FILE): the job file, from its template
equiv_job = sed -e 's|@TOP@|$(1)|' -e 's|@CLOCKS@|$(2)|' -e 's|@RESET@|$(3)|' \
  -e "s|@LIBS@|$(foreach lib,$(4),'$(lib)',)|" -e 's|,\]|]|' -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(5)

# $(call simulate,FILE_LIST,TOP,SEED): compiles and runs at once, in four states
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# $(call equiv,DIR,LOG): run in the real folder, with the inputs one folder below it
equiv = cd $(1) && $(EQUIV) --config job.yaml > $(2) 2>&1 || { tail -20 $(2); false; }

EDA_VERSIONS = $(shell $(SYNTH) --version; $(ROUTER) -version; $(EQUIV) --version)
