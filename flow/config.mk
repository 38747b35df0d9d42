# logbook-jbd on ORFS, ASAP7

export DESIGN_NAME = jbd_top
export DESIGN_NICKNAME = jbd
export PLATFORM = asap7

export JBD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export JBD_FLOW = $(JBD_ROOT)/flow

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(JBD_ROOT)/rtl/jbd_pkg.sv \
  $(filter-out %/jbd_pkg.sv,$(sort $(wildcard $(JBD_ROOT)/rtl/*.sv)))
export SDC_FILE = $(JBD_FLOW)/jbd_flow.sdc
export JBD_SDC = $(SDC_FILE)

# macros
JBD_MACROS = fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(JBD_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(JBD_MACROS),$(LIB_DIR)/$(m).lib)

# corners: map at the slow corner, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# Leave state machines in their RTL encoding, so that their flops keep their
# names.
export SYNTH_ARGS = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIER_SEPARATOR = /
export SYNTH_CANONICALIZE_TCL = $(JBD_FLOW)/synth_names.tcl

# floorplan
export CORE_UTILIZATION ?= 53
export CORE_ASPECT_RATIO = 1.2
export CORE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(JBD_FLOW)/scan_swap.tcl

export IO_CONSTRAINTS = $(JBD_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(JBD_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(JBD_FLOW)/pdn.tcl
export LAYER_PARASITICS_FILE = $(JBD_FLOW)/layer_rc.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# Timing-driven global placement repairs the whole netlist virtually at each
# overflow step, which took over ten minutes a step at this size; timing is
# repaired in the resize step instead.
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(JBD_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(JBD_FLOW)/post_resize.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = $(JBD_FLOW)/pre_route.tcl
export JBD_GRT_ADJUST ?= M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2

# detailed route
# Two passes of the router (iterations 0 and 1; the value is the last
# iteration), so that the first full pass reaches GDS and sign-off in its
# time: a pass takes about 45 to 50 minutes on 14 threads and up to 41 GB.
# In run r11 the first pass left 48,957 violations and the second 6,928; the
# passes after it have not been run, and the remaining violations stand in
# the sign-off's routing and DRC checks.
export DETAILED_ROUTE_END_ITERATION ?= 1

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(JBD_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(JBD_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Repair before detailed placement, after the tree and at global route works
# on the worst 5% of the violating endpoints, at most 50 passes each. An
# iteration takes 2 to 30 s at this size with both corners loaded, and with
# every endpoint the trial netlist's repair ran for over an hour.
export JBD_REPAIR_TNS = 5
export JBD_REPAIR_PASSES = 50
export JBD_GRT_REPAIR_TNS = 1
export JBD_GRT_REPAIR_PASSES = 10

# reports
export SKIP_REPORT_METRICS = 1
export SETUP_SLACK_MARGIN = 0

