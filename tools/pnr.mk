PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8
PNR_BUILD = $(abspath $(BUILD))
PNR_DIR = $(PNR_BUILD)/$(LEVEL)
PNR_RESULTS = $(PNR_DIR)/orfs/results/asap7/$(LEVEL)/base
PNR_LOGS = $(PNR_DIR)/orfs/logs/asap7/$(LEVEL)/base

# The stock flow reruns synthesis on every call unless its outputs are
# declared old with -o, so the netlist and SDC are copied in by hand.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
	WORK_HOME=$(PNR_DIR)/orfs BUILD_DIR=$(PNR_BUILD) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	-o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

PNR_NETLIST = $(PNR_BUILD)/$(LEVEL)/synth/synth.v
PNR_SDC = $(CURDIR)/constraints/$(LEVEL)_flow.sdc

# the top reads the placed slice as a block
PNR_NEEDS_usedom_acl = $(PNR_BUILD)/acl_slice/abstract/acl_slice.lef
PNR_NEEDS_acl_slice =

.PHONY: floorplan place abstract layout-picture

# the netlist is made only when missing, so that a layout run never resynthesizes
floorplan: $(PNR_NEEDS_$(LEVEL))
	test -f $(PNR_NETLIST) || $(MAKE) --no-print-directory synth LEVEL=$(LEVEL)
	python3 floorplan/floorplan.py --level $(LEVEL) --out $(PNR_DIR)/floorplan \
		--slice-netlist $(PNR_BUILD)/acl_slice/synth/synth.v --top-netlist $(PNR_BUILD)/usedom_acl/synth/synth.v
	mkdir -p $(PNR_RESULTS)
	cmp -s $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v || cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cmp -s $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc || cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) floorplan

# global placement, then legalisation, then the checks that gate the run
place: floorplan
	$(PNR_FLOW) place
	mkdir -p $(PNR_DIR)/place
	rm -f $(PNR_DIR)/place/checks.txt
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_6_place_checks \
		PLACE_CHECK_DIR=$(PNR_DIR)/place CHECK_SDC_FILE=$(PNR_SDC)
	@grep -h "^place " $(PNR_DIR)/place/checks.txt
	@! grep -q FAIL $(PNR_DIR)/place/checks.txt

# one session a corner, since a view written with both loaded takes the slow clock-to-output
abstract:
	mkdir -p $(PNR_DIR)/abstract
	for corner in slow fast; do \
		$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			CORNERS=$$corner ABSTRACT_DIR=$(PNR_DIR)/abstract CHECK_SDC_FILE=$(PNR_SDC) || exit 1; \
	done

$(PNR_BUILD)/acl_slice/abstract/acl_slice.lef:
	$(MAKE) --no-print-directory place abstract LEVEL=acl_slice

# the router cannot draw, so the picture comes from openroad
PICTURE_WIDTH_acl_slice = 760
PICTURE_WIDTH_usedom_acl = 1800

layout-picture:
	QT_QPA_PLATFORM=offscreen $(PNR_FLOW) run OPENROAD_EXE=$(shell command -v openroad) \
		RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture \
		PICTURE_DEF=$(PNR_DIR)/place/placed.def PICTURE_PNG=$(CURDIR)/doc/images/$(LEVEL).png \
		PICTURE_WIDTH=$(PICTURE_WIDTH_$(LEVEL))
