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
# The outline fixed at RTL freeze: 53% starting utilization with the
# synthesis that keeps register names (core snapped to the rows and sites).
export DIE_AREA = 0 0 311.478 372.974
export CORE_AREA = 2.052 2.160 309.474 370.710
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
export PRE_GLOBAL_PLACE_TCL = $(JBD_FLOW)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(JBD_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(JBD_FLOW)/post_resize.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = $(JBD_FLOW)/pre_route.tcl
export JBD_GRT_ADJUST ?= M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2

# detailed route
# The router stops early once no violation is left, but ends after its pass
# 7 at the latest (it counts from 0, inclusively). Its next pass, the
# stubborn-tiles pass, rose past the machine's 49 GB on 8 and on 14 threads
# in r21 and was killed; a route that still has violations after pass 7 is
# kept, and the routing check counts them. It gets its own thread count
# (JBD_ROUTE_CORES in flow/flow.mk); the ECO's reroute has the same end.
export DETAILED_ROUTE_END_ITERATION ?= 7

# timing ECO on the routed database (flow/eco.tcl), on extracted wires
export JBD_ECO_SLEW_MARGIN = 10
export JBD_ECO_CAP_MARGIN = 10
# r28's ECO repair reached +7.7 ps of setup on its estimate, and the full
# reroute then gave -24.5 ps: the margin covers that loss.
export JBD_ECO_SETUP_MARGIN = 30
export JBD_ECO_HOLD_MARGIN = 10
export JBD_ECO_SCAN_HOLD_MARGIN = 15
export JBD_ECO_ITERATIONS = 1000
# flavour swaps after the reroute (flow/eco_vt.tcl), ps
export JBD_ECO_VT_SETUP_MARGIN = 5
export JBD_ECO_VT_HOLD_MARGIN = 2
# the ECO's reroute: full (every net again) or keep (only the unrouted
# nets; flow/eco_route.tcl)
export JBD_ECO_REROUTE ?= full
export JBD_ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
# clock pins with more slew than this at SS get a clock buffer beside them (ps)
export JBD_ECO_CLOCK_SLEW = 55
# Port registers whose extracted clock lies further than the limit (ps) from
# the registers' mean at either corner move to a leaf net within 30 um whose
# registers all lie within the goal at both corners and that has fewer clock
# pins than the sink count, or else get a chain of two clock buffers of their
# own (flow/port_leaf.tcl). The specification's limits allow 55.6 ps; r24's
# reroute and final ECO moved the worst port register by up to 5 ps.
export JBD_ECO_PORT_CLOCK_LIMIT = 42
export JBD_ECO_PORT_CLOCK_GOAL = 30
export JBD_ECO_PORT_CLOCK_SINKS = 30
# buffer for the far drivers and loads of output gates moved to their ports
export JBD_ECO_PORT_BUFFER = BUFx12f_ASAP7_75t_SL

# clock tree
# BUFx12f switches about 7 ps a stage faster than BUFx12 at SS, for twice
# the input capacitance; with it the registers' mean insertion fell from 542
# to 502 ps at SS on the r11 placement (placement parasitics).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(JBD_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(JBD_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Port registers' clocks later than the registers' mean by more than this
# (ps, slow corner, placement estimate) are brought forward after the tree
# (flow/port_clocks.tcl). The sign-off allows 5% of the period (55.5 ps)
# either way; r22's routing moved the worst port register 23 ps further.
export JBD_PORT_CLOCK_TARGET = 30
# longest clock wire (um) before the tree stage's hook buffers it
export JBD_CLOCK_WIRE_LENGTH = 100

# Repair before detailed placement, after the tree and at global route works
# on the worst 5% of the violating endpoints, at most 50 passes each. An
# iteration takes 2 to 30 s at this size with both corners loaded, and with
# every endpoint the trial netlist's repair ran for over an hour.
export JBD_REPAIR_TNS = 5
export JBD_REPAIR_PASSES = 50
export JBD_GRT_REPAIR_TNS = 1
export JBD_GRT_REPAIR_PASSES = 10
# In r12 the setup repair at global route took 1,200 iterations and 42
# minutes, and had reached -62 ps of its final -55 ps by iteration 280.
export JBD_GRT_REPAIR_ITERATIONS = 400

# Margins over the flow's estimates. The routed, extracted setup slack of r12
# was 40 ps below the flow's own at global route (-95.5 against -55.3 ps),
# and 456 pins missed the slew limit at SS on wires longer than the sizing
# assumed.
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# reports
export SKIP_REPORT_METRICS = 1

