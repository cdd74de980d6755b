PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BUILD_DIR ?= $(PROJECT_ROOT)/build

# the strip's module in the derivative's outline
export DESIGN_NAME = usedom_acl
export DESIGN_NICKNAME = usedom_acl_2x2
include $(PROJECT_ROOT)/flow/common/asap7.mk

# netlist and constraints, the strip's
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

# floorplan and pins, from the generator
-include $(BUILD_DIR)/usedom_acl_2x2/floorplan/floorplan.mk
export FLOORPLAN_NUMBERS = $(BUILD_DIR)/usedom_acl_2x2/floorplan/floorplan.tcl
export FOOTPRINT_TCL = $(BUILD_DIR)/usedom_acl_2x2/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/derivative_macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/top_pdn.tcl
# the row column beside the pairs holds 9.34 um of rows between the halos
export TAP_ROW_MIN_WIDTH = 8
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/top_release_areas.tcl
export SCAN_CHAINS = clk_core=8,9,10,11,12,13 clk_axi=14 clk_sensor=15

# routing layers; M8 and M9 carry the grid alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement: the bands, the row column and the lane hold all the top's cells
export PLACE_DENSITY = 0.50

# clock tree: the bus clock's root is matched to the core tree
export CTS_MATCH_TCL = $(PROJECT_ROOT)/flow/cts_match.tcl

# hold repair before routing mends only the ends that miss
export HOLD_SLACK_MARGIN = -1

# stream: the slice from its own run; the sensor is a black box without a layout
export ADDITIONAL_GDS = $(BUILD_DIR)/acl_slice/final/final.gds
export GDS_ALLOW_EMPTY = fakeram.*|tvsensor

# final report: the platform gives M8 and M9 no resistance
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/top_layer_rc.tcl
