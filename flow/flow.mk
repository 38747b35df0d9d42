# Implementation flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
FLOW_WORK = $(CURDIR)/build/flow

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command
# line. DFFHQx4 has no scan twin, so synthesis must not map flops to it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/jbd/base
OPENROAD_BATCH = openroad -exit -no_init -threads $(FLOW_CORES)

ORFS_ARGS = -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS = $(MAKE) -j1 --no-print-directory $(ORFS_ARGS)

# A stage is redone only when the digest of its inputs (sources, hooks,
# settings and the database before it) differs from the stamp beside its
# results. Otherwise its results are touched in order, so that ORFS, which
# compares dates, takes them as current after a fresh checkout. The check
# stays on its own recipe line, so that make -n never runs it.
STAGE_REUSE = python3 scripts/stage_reuse.py --results $(FLOW_RESULTS)

define flow_stage
	$(STAGE_REUSE) $(3) check $(1) -- $(ORFS_ARGS)
	if [ -f $(FLOW_RESULTS)/$(1).pending ]; then $(2); fi
	$(STAGE_REUSE) record $(1)
endef

.PHONY: flow-synth flow-floorplan flow-place-global flow-check flow-gate flow-outline flow-place flow-cts flow-grt flow-droute flow-route flow-eco-final flow-finish flow-image flow-adopt flow-clean

flow-synth:
	$(call flow_stage,synth,$(ORFS) synth)

# Each stage is made on its own and ORFS runs serially: it has no rule for the
# floorplan's SDC, which the floorplan step writes beside its database, so a
# parallel make looks for that file before the step has written it.
flow-floorplan: flow-synth
	$(call flow_stage,floorplan,$(ORFS) floorplan)

flow-place-global: flow-floorplan
	$(call flow_stage,place-global,$(ORFS) 3_3_place_gp)

# CI: the flow through global placement, its gates, and the floorplan targets
flow-check: flow-gate flow-outline

flow-gate: flow-place-global
	JBD_ROOT=$(CURDIR) JBD_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(OPENROAD_BATCH) flow/gate.tcl

flow-outline: flow-place-global
	JBD_ROOT=$(CURDIR) JBD_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(OPENROAD_BATCH) scripts/check_floorplan.tcl

flow-place: flow-place-global
	$(call flow_stage,place,$(ORFS) place)

flow-cts: flow-place
	$(call flow_stage,cts,$(ORFS) cts)

flow-grt: flow-cts
	$(call flow_stage,grt,$(ORFS) grt)

# Detailed route on JBD_ROUTE_CORES threads. The router holds about 35 GB
# between its passes on this design, and its workers add 4 to 6 GB more on
# 8 to 14 threads (r21). Its stubborn-tiles pass, which runs while a few
# violations remain after the guide-tiles passes, rose past 49 GB on 14 and
# on 8 threads alike in r21 and was killed for memory, so fewer threads do
# not cure that. Its database is kept as 5_2_route_drt.odb.
JBD_ROUTE_CORES ?= 12
flow-droute: flow-grt
	$(call flow_stage,droute,rm -f $(FLOW_RESULTS)/5_2_route.odb && \
	  $(ORFS) NUM_CORES=$(JBD_ROUTE_CORES) $(FLOW_RESULTS)/5_2_route.odb && \
	  cp -p $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_drt.odb)

# The timing ECO on the router's database (JBD_ECO = 1) writes 5_2_route.odb,
# then the fillers. After the ECO's reroute, flow/eco_vt.tcl changes only
# threshold flavours, whose cells have the same layout, so no wire moves.
JBD_ECO ?= 1
ifeq ($(JBD_ECO),1)
ROUTE_STEPS = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco && \
  $(ORFS) NUM_CORES=$(JBD_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route && \
  JBD_ECO_VT_WRITE=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_2_eco_vt
ROUTE_INPUTS = --input flow/eco.tcl --input flow/eco_common.tcl --input flow/eco_route.tcl \
  --input flow/eco_vt.tcl --input flow/clock_leaf.tcl --input flow/port_gates.tcl \
  --input flow/port_clocks.tcl --input flow/port_leaf.tcl
else
ROUTE_STEPS = cp -p $(FLOW_RESULTS)/5_2_route_drt.odb $(FLOW_RESULTS)/5_2_route.odb
endif
ROUTE_STEPS += && $(ORFS) route

flow-route: flow-droute
	$(call flow_stage,route,$(ROUTE_STEPS),$(ROUTE_INPUTS))

# The final ECO (flow/eco_final.tcl) reads the route stage's database with
# its fillers and the reroute's extraction, swaps threshold flavours, adds
# supply metal at M8 strap ends and applies its listed wire edits, and writes
# 5_route.odb for the GDS. It needs the timing ECO's extraction (JBD_ECO = 1).
flow-eco-final: flow-route
	$(call flow_stage,eco-final,$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=5_4_eco_final)

FINISH_AFTER = flow-route
ifeq ($(JBD_ECO),1)
FINISH_AFTER = flow-eco-final
endif
flow-finish: $(FINISH_AFTER)
	$(call flow_stage,finish,$(ORFS) finish)

# layout picture of a stage's database, with and without the supply mesh
FLOW_IMAGE_STAGE ?= 3_3_place_gp
flow-image:
	JBD_ODB=$(FLOW_RESULTS)/$(FLOW_IMAGE_STAGE).odb JBD_IMAGE=$(FLOW_WORK)/$(FLOW_IMAGE_STAGE).png \
	  JBD_GRID_IMAGE=$(FLOW_WORK)/$(FLOW_IMAGE_STAGE)_grid.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/layout_image.tcl

# Stamp the results of stages that a run of the same inputs made before the
# stamps existed (ADOPT_STAGES, in flow order).
ADOPT_STAGES ?=
flow-adopt:
	@test -n "$(ADOPT_STAGES)" || { echo "flow-adopt: name the stages with ADOPT_STAGES"; exit 1; }
	for stage in $(ADOPT_STAGES); do \
	  inputs=; if [ $$stage = route ]; then inputs="$(ROUTE_INPUTS)"; fi; \
	  $(STAGE_REUSE) $$inputs adopt $$stage -- $(ORFS_ARGS) || exit 1; \
	done

flow-clean:
	rm -rf $(FLOW_WORK)
