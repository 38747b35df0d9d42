# logbook-jbd

SHELL = /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
RTL = rtl/jbd_pkg.sv $(filter-out rtl/jbd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF = signoff run signoff/jbd.toml
SIGNOFF_CORES ?= 6

include flow/flow.mk
include handoff.mk
include clocks.mk

.PHONY: ci function layout lint model-test script-tests cases bench text-rate mutants coverage early vt-mix-placed \
  xprop chains scan-shift vt-mix outline own-checks signoff clean

# CI: the function checks beside the flow through global placement
ci: function layout

function: lint model-test script-tests
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory text-rate
	$(MAKE) --no-print-directory mutants
	$(MAKE) --no-print-directory coverage

# The checks of the placed database read it side by side.
layout: flow-place-global
	$(MAKE) --no-print-directory -j 4 --output-sync=target flow-gate flow-outline early vt-mix-placed

lint:
	verilator --lint-only -Wno-fatal -Wno-TIMESCALEMOD --top-module jbd_top $(RTL) tb/models/fakeram*.sv $(KIT_MODELS)

model-test:
	python3 model/self_test.py

# The run-figure check must fail on its bad case (a BIST flag, a slow line and
# an unbalanced chain). The descriptions must stop on a chain order with a
# chain past the last, and on a bench BIST count that the RTL does not give,
# before they need a database.
script-tests:
	if python3 scripts/check_runs.py tests/cases/runs_bad tests/cases/runs_bad/chains.txt; then \
	  echo "script-tests: FAIL: check_runs.py passed its bad case"; exit 1; \
	else \
	  echo "script-tests: PASS: check_runs.py failed its bad case"; \
	fi
	if python3 scripts/count_units.py tests/cases/count_units_bad/empty.v; then \
	  echo "script-tests: FAIL: count_units.py passed its bad case"; exit 1; \
	else \
	  echo "script-tests: PASS: count_units.py failed its bad case"; \
	fi
	if out=$$(JBD_ODB=none JBD_CHAINS=tests/cases/chains_bad/chains.txt JBD_SCAN_OUT=build/script-tests/scan \
	  $(OPENROAD_BATCH) scripts/describe_scan.tcl 2>&1); then \
	  echo "$$out"; echo "script-tests: FAIL: describe_scan.tcl passed its bad case"; exit 1; \
	elif ! grep -q "chains.txt line 4 is unreadable" <<< "$$out"; then \
	  echo "$$out"; echo "script-tests: FAIL: describe_scan.tcl failed its bad case for another reason"; exit 1; \
	else \
	  echo "$$out" | tail -n 1; echo "script-tests: PASS: describe_scan.tcl failed its bad case"; \
	fi
	if out=$$(JBD_ODB=none JBD_BENCH=tests/cases/bist_bad JBD_BIST_OUT=build/script-tests/bist \
	  $(OPENROAD_BATCH) scripts/describe_bist.tcl 2>&1); then \
	  echo "$$out"; echo "script-tests: FAIL: describe_bist.tcl passed its bad case"; exit 1; \
	elif ! grep -q "BIST_CYCLES 22534, the RTL gives" <<< "$$out"; then \
	  echo "$$out"; echo "script-tests: FAIL: describe_bist.tcl failed its bad case for another reason"; exit 1; \
	else \
	  echo "$$out" | tail -n 1; echo "script-tests: PASS: describe_bist.tcl failed its bad case"; \
	fi

cases:
	python3 model/make_cases.py

bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# the text-region rate at the ports, at three page-read latencies
text-rate:
	python3 scripts/text_rate.py --work build/text_rate -j 4

mutants:
	$(SIGNOFF) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

early:
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES)

vt-mix-placed:
	JBD_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(OPENROAD_BATCH) scripts/check_vt_mix.tcl

# own checks on the finished layout
# own checks on the final database and netlist
FINAL_CHAINS = build/scripts/chains_final.txt

xprop: flow-finish
	scripts/xprop_sim.sh $(FLOW_RESULTS)/6_final.v

chains: flow-finish
	mkdir -p build/scripts
	JBD_ODB=$(FLOW_RESULTS)/6_final.odb JBD_CHAINS=$(FINAL_CHAINS) $(OPENROAD_BATCH) scripts/write_chains.tcl

scan-shift: chains
	scripts/scan_shift_sim.sh $(FLOW_RESULTS)/6_final.odb $(FINAL_CHAINS)

vt-mix: flow-finish
	JBD_ODB=$(FLOW_RESULTS)/6_final.odb $(OPENROAD_BATCH) scripts/check_vt_mix.tcl

outline: flow-finish
	JBD_ROOT=$(CURDIR) JBD_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(OPENROAD_BATCH) scripts/check_floorplan.tcl
	JBD_ROOT=$(CURDIR) JBD_FINAL=1 JBD_ODB=$(FLOW_RESULTS)/6_final.odb $(OPENROAD_BATCH) scripts/check_floorplan.tcl

own-checks: xprop chains scan-shift vt-mix outline

# The whole sign-off, then the figures of its bench runs and the chains. The
# run's verdict is kept, so that the figures are checked whatever it is.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff: flow-finish own-checks
	$(MAKE) --no-print-directory clock-report
	status=0; \
	$(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=$$?; \
	python3 scripts/check_runs.py build/signoff/jbd/bench $(FINAL_CHAINS) || status=1; \
	$(MAKE) --no-print-directory describe || status=1; \
	exit $$status

clean:
	rm -rf build/*

include describe.mk
