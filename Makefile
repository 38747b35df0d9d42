# logbook-jbd

SHELL = /bin/bash
FLOW_HOME ?= /opt/orfs/flow
STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
RTL = rtl/jbd_pkg.sv $(filter-out rtl/jbd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF = signoff run signoff/jbd.toml
SIGNOFF_CORES ?= 6

include flow/flow.mk

.PHONY: ci function layout lint model-test cases bench mutants coverage early vt-mix-placed \
  xprop scan-shift vt-mix own-checks signoff clean

# CI: the function checks beside the flow through global placement
ci: function layout

function: lint model-test
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory mutants

layout: flow-check
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory vt-mix-placed

lint:
	verilator --lint-only -Wno-fatal -Wno-TIMESCALEMOD --top-module jbd_top $(RTL) tb/models/fakeram*.sv $(KIT_MODELS)

model-test:
	python3 model/self_test.py

cases:
	python3 model/make_cases.py

bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

early:
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES)

vt-mix-placed:
	JBD_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(OPENROAD_BATCH) scripts/check_vt_mix.tcl

# own checks on the finished layout
xprop: flow-synth
	scripts/xprop_sim.sh $(FLOW_RESULTS)/1_2_yosys.v

scan-shift: flow-finish
	scripts/scan_shift_sim.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/scan_chains.txt

vt-mix: flow-finish
	JBD_ODB=$(FLOW_RESULTS)/6_final.odb $(OPENROAD_BATCH) scripts/check_vt_mix.tcl

own-checks: xprop scan-shift vt-mix

# sign-off of the whole block from a clean checkout
signoff: flow-finish own-checks
	$(SIGNOFF) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/*
