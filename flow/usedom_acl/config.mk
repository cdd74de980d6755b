PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BUILD_DIR ?= $(PROJECT_ROOT)/build

export DESIGN_NAME = usedom_acl
export DESIGN_NICKNAME = usedom_acl
include $(PROJECT_ROOT)/flow/common/asap7.mk

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/usedom_acl/synth/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/usedom_acl_flow.sdc

# action memories, the slice and the sensor
SLICE_VIEWS ?= $(BUILD_DIR)/acl_slice/views
SENSOR_VIEWS ?= $(PROJECT_ROOT)/views
export ADDITIONAL_LEFS = $(FAKERAM_DIR)/lef/fakeram7_2048x39.lef $(SLICE_VIEWS)/acl_slice.lef \
	$(SENSOR_VIEWS)/tvsensor.lef
MACRO_SLOW_LIBS = $(FAKERAM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(SLICE_VIEWS)/acl_slice_slow.lib \
	$(SENSOR_VIEWS)/tvsensor_slow.lib
MACRO_FAST_LIBS = $(FAKERAM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(SLICE_VIEWS)/acl_slice_fast.lib \
	$(SENSOR_VIEWS)/tvsensor_fast.lib
MACRO_TYP_LIBS = $(FAKERAM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(SLICE_VIEWS)/acl_slice_typ.lib \
	$(SENSOR_VIEWS)/tvsensor_typ.lib

# floorplan, from the generator
-include $(BUILD_DIR)/usedom_acl/floorplan/floorplan.mk
export FLOORPLAN_NUMBERS = $(BUILD_DIR)/usedom_acl/floorplan/floorplan.tcl
# Signal pins stand where release 1.2 put them, so that the abstract stays.
# The table places them, fixed, with the floorplan, so the pin placer moves none.
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/usedom_acl/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/top_macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/top_pdn.tcl
# The column between the action pairs leaves 8.96 um of rows between the
# memories' halos. They hold the B1 stage and the buffers of the nets that
# cross between the bands; without them those nets ran 200 um beside the
# memories with no row for a buffer (Top floorplan at 4:1).
export TAP_ROW_MIN_WIDTH = 8
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/top_release_areas.tcl
export SCAN_CHAINS = clk_core=8,9,10,11,12,13 clk_axi=14 clk_sensor=15

# routing layers; M8 and M9 carry the grid alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement: the bands and the centre hold all the top's cells
export PLACE_DENSITY = 0.50

# clock tree: the core tree spans the strip, so its skew is bounded (the
# bound is the tree builder's option, set with the layout tool)
export CTS_MATCH_TCL = $(PROJECT_ROOT)/flow/cts_match.tcl

# Hold repair before routing mends the ends that miss and pads none that
# meet: padding ends that met hold by under 10 ps took 1,500 buffers at
# global routing. The routed ECO keeps 5 ps against extraction.
export HOLD_SLACK_MARGIN = -1

# stream: the slice from its own run; the sensor is a black box without a layout
export ADDITIONAL_GDS = $(BUILD_DIR)/acl_slice/final/final.gds
export GDS_ALLOW_EMPTY = fakeram.*|tvsensor

# final report: the platform gives M8 and M9 no resistance
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top_layer_rc.tcl
