SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SENSOR_LIB ?= views/tvsensor_slow.lib

design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),$(error $(1) is missing))

# per level
SYNTH_FILES_acl_slice ?= $(call design_files,designs/acl_slice.json)
SYNTH_MACROS_acl_slice = $(SYNTH_LIB_DIR)/fakeram7_64x256.lib
SYNTH_BOXES_acl_slice =

SYNTH_FILES_usedom_acl ?= $(call design_files,design.json)
SYNTH_MACROS_usedom_acl = $(SYNTH_LIB_DIR)/fakeram7_2048x39.lib $(SENSOR_LIB)
SYNTH_BOXES_usedom_acl = acl_slice tvsensor

.PHONY: synth synth-trial

synth: $(BUILD)/$(LEVEL)/synth/synth.v

.SECONDEXPANSION:

$(BUILD)/acl_slice/synth/synth.v $(BUILD)/usedom_acl/synth/synth.v: $(BUILD)/%/synth/synth.v: \
		tools/synth.tcl constraints/%_func.sdc $$(wildcard constraints/$$*_budgets.tcl) $$(SYNTH_FILES_$$*) $$(SYNTH_MACROS_$$*)
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	cp constraints/$*_func.sdc $(@D)/synth.sdc
	$(if $(wildcard constraints/$*_budgets.tcl),cp constraints/$*_budgets.tcl $(@D)/)
	SYNTH_TOP=$* SYNTH_DIR=$(@D) SYNTH_SDC=$(@D)/synth.sdc SYNTH_STAGES=$(@D)/stages \
	SYNTH_FILES="$(SYNTH_FILES_$*)" SYNTH_MACRO_LIBS="$(SYNTH_MACROS_$*)" SYNTH_BLACKBOXES="$(SYNTH_BOXES_$*)" \
	gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h -e FLOW-040 -e FLOW-042 $(@D)/synth.log
	@cat $(@D)/vt.txt

# trial sizes of the slice, each from a copy of the package with ENTRIES set
TRIAL_ENTRIES ?= 6 7 8 9 10

synth-trial: $(foreach entries,$(TRIAL_ENTRIES),$(BUILD)/synth_trial/E$(entries)/synth.v)

$(BUILD)/synth_trial/E%/synth.v: tools/synth.tcl constraints/acl_slice_func.sdc constraints/acl_slice_budgets.tcl $$(SYNTH_FILES_acl_slice)
	mkdir -p $(@D)
	sed 's/localparam int ENTRIES = [0-9]*;/localparam int ENTRIES = $*;/' rtl/acl_pkg.sv > $(@D)/acl_pkg.sv
	grep -q 'localparam int ENTRIES = $*;' $(@D)/acl_pkg.sv
	cp constraints/acl_slice_func.sdc constraints/acl_slice_budgets.tcl $(@D)/
	mv $(@D)/acl_slice_func.sdc $(@D)/synth.sdc
	SYNTH_TOP=acl_slice SYNTH_DIR=$(@D) SYNTH_SDC=$(@D)/synth.sdc SYNTH_STAGES= \
	SYNTH_FILES="$(@D)/acl_pkg.sv $(filter-out rtl/acl_pkg.sv,$(SYNTH_FILES_acl_slice))" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACROS_acl_slice)" SYNTH_BLACKBOXES= \
	gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h FLOW-040 $(@D)/synth.log
