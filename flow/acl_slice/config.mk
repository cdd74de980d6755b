PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BUILD_DIR ?= $(PROJECT_ROOT)/build

export DESIGN_NAME = acl_slice
export DESIGN_NICKNAME = acl_slice
include $(PROJECT_ROOT)/flow/common/asap7.mk

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/acl_slice/synth/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/acl_slice_flow.sdc

# entry and rule memories
export ADDITIONAL_LEFS = $(FAKERAM_DIR)/lef/fakeram7_64x256.lef
MACRO_SLOW_LIBS = $(FAKERAM_DIR)/lib/NLDM/fakeram7_64x256.lib
MACRO_FAST_LIBS = $(FAKERAM_DIR)/lib/NLDM/fakeram7_64x256.lib
MACRO_TYP_LIBS = $(FAKERAM_DIR)/lib/NLDM/fakeram7_64x256.lib

# floorplan, from the generator
-include $(BUILD_DIR)/acl_slice/floorplan/floorplan.mk
export FLOORPLAN_NUMBERS = $(BUILD_DIR)/acl_slice/floorplan/floorplan.tcl
# Signal pins stand where release 1.2 put them, so that the abstract stays.
# The table places them, fixed, with the floorplan, so the pin placer moves none.
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/acl_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/slice_macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/slice_pdn.tcl
export SCAN_CHAINS = clk_core=0,1

# routing layers, with the supply pins on the top one
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement: cells gather at the macro pins, so the local density is held
# well under the platform's default to spread the compare logic over the channels
export PLACE_DENSITY = 0.40

# global routing repairs setup alone
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/grt_hold.tcl
