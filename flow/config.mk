# VROB flow settings

export PLATFORM = asap7
export DESIGN_NAME = vrob
export DESIGN_NICKNAME = vrob

export VROB_HOME ?= $(realpath $(dir $(DESIGN_CONFIG))/..)
export VROB_FLOW = $(VROB_HOME)/flow

# Design
# The macro models under rtl/macros are for simulation only; synthesis takes the macros from Liberty.
export VROB_RTL ?= $(sort $(wildcard $(VROB_HOME)/rtl/*.v))
export VERILOG_FILES = $(VROB_RTL)
export SDC_FILE = $(VROB_FLOW)/vrob_func.sdc

# Macros
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The macros have no GDS of their own
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# Synthesis maps at the slow corner; the platform's default corner is the fast one.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Corners for placement and repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan
# Core of 3533 sites by 354 rows (190.782 x 95.58 um) inside a 2.16 um margin, which puts the macro pins on M4 tracks.
# The outline is frozen with the RTL, from the routed area of run r14.
export DIE_AREA = 0 0 195.102 99.900
export CORE_AREA = 2.160 2.160 192.942 97.740
export FOOTPRINT_TCL = $(VROB_FLOW)/io.tcl
export MACRO_PLACEMENT_TCL = $(VROB_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan flop swap after the floorplan repair
export POST_FLOORPLAN_TCL = $(VROB_FLOW)/scan_swap.tcl

# Power grid
export PDN_TCL = $(VROB_FLOW)/pdn.tcl
export POST_PDN_TCL = $(VROB_FLOW)/bumps.tcl

# Placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(VROB_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(VROB_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(VROB_FLOW)/place_report.tcl

# Clock tree
# A tree of BUFx12 only. The tree builder applies no non-default rule, because repair after the tree
# stopped on such nets (ODB-0445); cts_repair.tcl can put double spacing on the trunk once it has repaired.
export PRE_CTS_TCL = $(VROB_FLOW)/cts_setup.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VROB_FLOW)/cts_repair.tcl
# The trunk rule (flow/clock_ndr.tcl, double spacing on M4 to M7 for the 557 trunk nets) is off: its first pass of
# detailed routing took 4.3 h of CPU against 1.9 h without, with 24,881 violations against 21,837, most of the
# extra on M4.
export VROB_CLOCK_NDR ?= 0
# Clock each macro one tree level above the flops' leaves, which covers most of the 50 ps of hold that every macro
# input needs while the inputs keep over 150 ps of setup at SS.
export VROB_MACRO_CLOCK_LEVELS ?= 1
# Delay the clock of gated and leaf branches whose registers capture early (flow/useful_skew.tcl), before repair.
export VROB_USEFUL_SKEW ?= 0
# Order the scan chains by the early clock arrival and the derated tree below the net that two leaves share.
export VROB_RESTITCH_TREE ?= 1
# Moving the port registers onto buffers one level up (flow/port_clock.tcl) saved 121 hold buffers at the tree step
# on the release placement, but global route then added 413 on the input ports against 240, so it is off.
export VROB_PORT_CLOCK ?= 0
# Setup margin in ps of the repair after global placement, with ideal clocks (flow/place_repair.tcl).
export VROB_PLACE_SETUP_MARGIN ?= 90
# Setup margins in ps of the repairs after the tree (flow/cts_repair.tcl) and on the global routes
# (flow/route_setup.tcl). Trial C4 of run r26 left global route at +0.1 ps and lost 23 ps in detailed route (run r27).
export VROB_TREE_SETUP_MARGIN ?= 25
export VROB_ROUTE_SETUP_MARGIN ?= 25
# Setup margin in ps of the routed ECO's repair by sizing (flow/eco.tcl), which held within 0.9 ps after the reroute
# on r27's database (run r32).
export VROB_ECO_SETUP_MARGIN ?= 15
# Most scan hops have 0 to 20 ps of hold slack at the fast corner, so a margin of 20 ps took over
# 10,000 buffers. Hold is repaired again on the global routes.
export HOLD_SLACK_MARGIN = 5

# Routing
# Resistance-aware global route moves the long critical nets onto M6 and M7. It improved the estimate before the
# global-route repair (run r29, and +10.1 against -1.5 ps in run r31), but routed in detail it read +12.0 ps at SS
# against +15.6 ps without, with 2.4% more vias and no violation in either (run r33), so it is off.
export ENABLE_RESISTANCE_AWARE ?= 0
export PRE_GLOBAL_ROUTE_TCL = $(VROB_FLOW)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(VROB_FLOW)/route_report.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(VROB_FLOW)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(VROB_FLOW)/final_report.tcl
