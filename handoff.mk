# Hand-off views

HANDOFF_DIR = build/handoff
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_MODES = func shift bist
HANDOFF_CORNERS = SS TT FF
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# libraries and extraction rules
# ORFS prints its own settings, so each corner reads exactly the flow's
# libraries. The lists are expanded only when a view is built.
handoff_flow_setting = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
HANDOFF_LIBS_SS ?= $(call handoff_flow_setting,WC_NLDM_LIB_FILES) $(call handoff_flow_setting,ADDITIONAL_LIBS)
HANDOFF_LIBS_TT ?= $(call handoff_flow_setting,TC_NLDM_LIB_FILES) $(call handoff_flow_setting,ADDITIONAL_LIBS)
HANDOFF_LIBS_FF ?= $(call handoff_flow_setting,BC_NLDM_LIB_FILES) $(call handoff_flow_setting,ADDITIONAL_LIBS)
HANDOFF_RCX_RULES ?= $(call handoff_flow_setting,RCX_RULES)
HANDOFF_PLATFORM_DIR ?= $(call handoff_flow_setting,PLATFORM_DIR)

HANDOFF_VIEWS = $(HANDOFF_DIR)/jbd_top.gds $(HANDOFF_DIR)/jbd_top.lef \
  $(HANDOFF_DIR)/jbd_top.v $(HANDOFF_DIR)/jbd_top_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jbd_top_$(corner).lib $(HANDOFF_DIR)/jbd_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/jbd_top_$(mode).sdc)

.PHONY: handoff handoff-inputs

# The views come from the final database, so the flow is brought up to date
# first (stages whose inputs are unchanged are reused); the views' own rules
# compare dates only, and a kept build folder's database would otherwise be
# taken as it is.
handoff: flow-finish handoff-inputs $(HANDOFF_VIEWS)
	@echo "handoff: PASS: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# Under make -j the prerequisites of one target run side by side, so the
# views wait for the flow (order only: a stage that was reused leaves their
# dates as the views' own rules compare them).
$(HANDOFF_VIEWS): | flow-finish

handoff-inputs:
	@for file in $(HANDOFF_ODB) $(HANDOFF_GDS); do \
	  if [ ! -s $$file ]; then \
	    echo "handoff: FAIL: no $$file; build the layout (make flow-finish) or name its folder with FLOW_RESULTS"; \
	    exit 1; \
	  fi; \
	done

# sign-off compares the committed views with these
signoff: handoff

# GDS with fill
$(HANDOFF_DIR)/jbd_top.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# abstract, checked against the database before it is kept
$(HANDOFF_DIR)/jbd_top.lef: $(HANDOFF_ODB) scripts/handoff/abstract.tcl scripts/handoff/check_lef.tcl
	@mkdir -p $(@D)/logs
	set -o pipefail; JBD_ODB=$(HANDOFF_ODB) JBD_LEF=$@.new \
	  $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl | tee $(@D)/logs/abstract.log
	set -o pipefail; JBD_ODB=$(HANDOFF_ODB) JBD_LEF=$@.new \
	  $(HANDOFF_OPENROAD) scripts/handoff/check_lef.tcl | tee $(@D)/logs/check_lef.log
	mv $@.new $@

# netlists without and with the physical-only cells
$(HANDOFF_DIR)/jbd_top.v $(HANDOFF_DIR)/jbd_top_physical.v &: $(HANDOFF_ODB) scripts/handoff/netlist.tcl
	@mkdir -p $(@D)/logs
	set -o pipefail; JBD_ODB=$(HANDOFF_ODB) \
	  JBD_NETLIST=$(HANDOFF_DIR)/jbd_top.v JBD_PHYSICAL_NETLIST=$(HANDOFF_DIR)/jbd_top_physical.v \
	  $(HANDOFF_OPENROAD) scripts/handoff/netlist.tcl | tee $(@D)/logs/netlist.log

# timing model and SPEF, one session a corner, the model checked before it is kept
$(HANDOFF_DIR)/jbd_top_%.lib $(HANDOFF_DIR)/jbd_top_%.spef: $(HANDOFF_ODB) scripts/handoff/timing_model.tcl \
  scripts/handoff/check_model.tcl scripts/handoff/func_model.sdc constraints/jbd_func.sdc \
  constraints/jbd_common.tcl flow/layer_rc.tcl
	@mkdir -p $(@D)/logs
	set -o pipefail; JBD_ODB=$(HANDOFF_ODB) JBD_CORNER=$* JBD_LIBS="$(strip $(HANDOFF_LIBS_$*))" \
	  JBD_RCX_RULES=$(HANDOFF_RCX_RULES) JBD_LAYER_RC=flow/layer_rc.tcl PLATFORM_DIR=$(HANDOFF_PLATFORM_DIR) \
	  JBD_SPEF=$(HANDOFF_DIR)/jbd_top_$*.spef JBD_LIBERTY=$(HANDOFF_DIR)/jbd_top_$*.lib.new \
	  $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl | tee $(@D)/logs/timing_model_$*.log
	tclsh scripts/handoff/check_model.tcl $(HANDOFF_DIR)/jbd_top_$*.lib.new
	mv $(HANDOFF_DIR)/jbd_top_$*.lib.new $(HANDOFF_DIR)/jbd_top_$*.lib

# mode SDC with the files it sources in line
$(HANDOFF_DIR)/jbd_top_%.sdc: constraints/jbd_%.sdc constraints/jbd_common.tcl scripts/handoff/flatten_sdc.tcl
	@mkdir -p $(@D)
	tclsh scripts/handoff/flatten_sdc.tcl $< $@
