# the platform defaults to the fast corner
export PLATFORM = asap7
export CORNER = WC

# threshold flavours of the netlist, RVT first for flops, taps and fill
export ASAP7_USE_VT = RVT LVT SLVT

# timing corners
FAKERAM_DIR = $(FLOW_HOME)/platforms/asap7
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYP_LIBS)

# DFFHQx4 has no scan twin. The platform sets this list after the design's
# settings, so it is given with override to survive.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# floorplan
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
# row pieces under this width (um) beside a macro are dropped
export TAP_ROW_MIN_WIDTH ?= 14
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl

# global routing layers and their reserve, set with the floorplan
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/route_layers.tcl

# placement
# Sign-off's extraction read 15% more slew than the flow's on a long net at
# the top, so design repair keeps a fifth of the slew limit in hand.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/spares.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree, with repair after the constraints are read against it; the
# stock flow unsets SDC_FILE before its hooks run
export LEVEL_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_sinks.tcl
# SLVT clock buffers took the slice's tree from 277-326 ps to 178-236 ps
# against RVT, and hold buffers from 658 to 336
CTS_BUFFERS = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
# the tree builder's own options come from the layout tool's make include
export CTS_ARGS = $(CTS_TOOL_ARGS) -buf_list {$(CTS_BUFFERS)}
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10

# routed ECO on the level's own extraction, which equals sign-off's: setup
# to the release's 50 ps with 10 ps for the nets that a round changes, hold
# to 5 ps where it misses, in at most five rounds
export ECO_SETUP_MARGIN = 60
export ECO_HOLD_MARGIN = 5
export ECO_ROUNDS = 5
