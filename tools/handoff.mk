# hand-off package of both levels, from their signed-off databases
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/own/handoff
HANDOFF_TOP = usedom_acl
HANDOFF_BLOCK = acl_slice
# an open run, whose misses all stand in the pending list, is handed off too
HANDOFF_VERDICTS ?= PASS OPEN
HANDOFF_CORNERS = slow typ fast
HANDOFF_TIMING = $(TIMING_EXE) -threads $(PNR_THREADS)

# Liberty corner of each sign-off extraction
spef_corner_slow = SS
spef_corner_typ = TT
spef_corner_fast = FF
LIBERTY_TT = $(call kit_liberty,TT) $(MEMORY_LIBERTY) views/tvsensor_typ.lib

.PHONY: handoff handoff-views view-check handoff-flat handoff-sources handoff-sensor handoff-netlists \
	slice-budgets handoff-runs

# The top's views come from its signed-off layout, which must not be rebuilt
# here, so the layout target is declared done and each corner's view reads
# that corner's sign-off parasitics.
handoff-views:
	@for corner in SS TT FF; do \
		test -f $(SIGNOFF_OUT)/$(HANDOFF_TOP)/parasitics/$$corner.spef || \
			{ echo "handoff: FAIL: no sign-off parasitics $(SIGNOFF_OUT)/$(HANDOFF_TOP)/parasitics/$$corner.spef"; exit 1; }; \
	done
	@test -f $(PNR_BUILD)/$(HANDOFF_TOP)/orfs/results/asap7/$(HANDOFF_TOP)/base/6_final.odb || \
		{ echo "handoff: FAIL: no routed database of $(HANDOFF_TOP) in $(PNR_BUILD)"; exit 1; }
	VIEW_SPEF_DIR=$(abspath $(SIGNOFF_OUT))/$(HANDOFF_TOP)/parasitics \
		$(MAKE) --no-print-directory views LEVEL=$(HANDOFF_TOP) -o final

# the top's Liberty against a timing run of its routed netlist and sign-off parasitics
VIEW_CHECK_PORTS = key_data[0] clk_core res_valid clk_core s_axi_awvalid clk_axi s_axi_rdata[0] clk_axi sensor_alarm clk_sensor
VIEW_CHECK_TOLERANCE ?= 0.005
VIEW_CHECK_VIEWS ?= $(PNR_BUILD)/$(HANDOFF_TOP)/views
VIEW_CHECK_DIR = $(HANDOFF_WORK)/views

view_check_session = rm -f $(VIEW_CHECK_DIR)/$(1).figures; \
	VIEW_LIBERTY="$(LIBERTY_$(spef_corner_$(1))) $(SLICE_VIEWS)/$(HANDOFF_BLOCK)_$(1).lib" \
	VIEW_NETLIST=$(call netlist_final,$(HANDOFF_TOP)) VIEW_TOP=$(HANDOFF_TOP) \
	VIEW_SPEF=$(call spef_final,$(HANDOFF_TOP),$(spef_corner_$(1))) \
	VIEW_SDC=$(VIEW_CHECK_VIEWS)/$(HANDOFF_TOP)_$(1).sdc VIEW_PORTS="$(VIEW_CHECK_PORTS)" \
	VIEW_FIGURES=$(VIEW_CHECK_DIR)/$(1).figures \
	$(HANDOFF_TIMING) scripts/view_timing.tcl > $(VIEW_CHECK_DIR)/$(1).log 2>&1 \
		|| { grep -h -e 'FAIL' -e '^Error' $(VIEW_CHECK_DIR)/$(1).log; failed=1; }; \
	python3 scripts/view_check.py --liberty $(VIEW_CHECK_VIEWS)/$(HANDOFF_TOP)_$(1).lib --cell $(HANDOFF_TOP) \
		--figures $(VIEW_CHECK_DIR)/$(1).figures --tolerance $(VIEW_CHECK_TOLERANCE) \
		> $(VIEW_CHECK_DIR)/view_check_$(1).txt || failed=1; \
	cat $(VIEW_CHECK_DIR)/view_check_$(1).txt;

view-check:
	@mkdir -p $(VIEW_CHECK_DIR)
	@failed=0; \
	$(foreach corner,$(HANDOFF_CORNERS),$(call view_check_session,$(corner))) \
	exit $$failed

# flat timing of the four runs that the hand-off reports, with the boundary figures
HANDOFF_FLAT_DIR = $(HANDOFF_WORK)/flat

handoff-flat: export FLAT_TOP = $(HANDOFF_TOP)
handoff-flat: export FLAT_BLOCK = $(HANDOFF_BLOCK)
handoff-flat: export FLAT_INSTANCES = u_slice0 u_slice1 u_slice2 u_slice3
handoff-flat: export FLAT_BLOCK_CLOCK = clk_core
handoff-flat: export FLAT_TOP_NETLIST = $(call netlist_final,$(HANDOFF_TOP))
handoff-flat: export FLAT_BLOCK_NETLIST = $(call netlist_final,$(HANDOFF_BLOCK))
handoff-flat: export FLAT_TYPICAL_ONLY = fakeram7_64x256
handoff-flat: export FLAT_ESTIMATED = 0

handoff_flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBERTY="$(LIBERTY_$(1))" \
	FLAT_SDC=$(HANDOFF_WORK)/sdc/$(HANDOFF_TOP)_$(2).sdc FLAT_BLOCK_SDC=$(HANDOFF_WORK)/sdc/$(HANDOFF_BLOCK)_$(2).sdc \
	FLAT_TOP_SPEF=$(call spef_final,$(HANDOFF_TOP),$(1)) FLAT_BLOCK_SPEF=$(call spef_final,$(HANDOFF_BLOCK),$(1)) \
	FLAT_REPORT=$(HANDOFF_FLAT_DIR)/flat_$(2)_$(1).rpt FLAT_BOUNDARY=$(HANDOFF_FLAT_DIR)/$(2)_$(1).boundary \
	FLAT_BOUNDARY_REPORT=$(HANDOFF_FLAT_DIR)/flat_$(2)_$(1)_boundary.rpt \
	$(HANDOFF_TIMING) scripts/flat_timing.tcl > $(HANDOFF_FLAT_DIR)/$(2)_$(1).log 2>&1 || failed=1; \
	grep -h -e '^flat timing' -e '^Error' $(HANDOFF_FLAT_DIR)/$(2)_$(1).log;

handoff-flat: handoff-sources
	@mkdir -p $(HANDOFF_FLAT_DIR)
	@failed=0; \
	$(foreach corner,SS FF,$(foreach mode,func shift,$(call handoff_flat_session,$(corner),$(mode)))) \
	exit $$failed

# the constraints as the sign-off runs read them, which the checkout may have moved past
handoff-sources:
	@mkdir -p $(HANDOFF_WORK)/sdc
	@for level in $(HANDOFF_BLOCK) $(HANDOFF_TOP); do \
		for mode in func shift; do \
			python3 scripts/handoff.py source --run $(SIGNOFF_OUT)/$$level --level $$level \
				--key constraints/$${level}_$$mode.sdc --out $(HANDOFF_WORK)/sdc/$${level}_$$mode.sdc \
				--verdicts $(HANDOFF_VERDICTS) || exit 1; \
		done; \
	done
	@python3 scripts/handoff.py source --run $(SIGNOFF_OUT)/$(HANDOFF_BLOCK) --level $(HANDOFF_BLOCK) \
		--key constraints/$(HANDOFF_BLOCK)_budgets.tcl --out $(HANDOFF_WORK)/sdc/$(HANDOFF_BLOCK)_budgets.tcl \
		--verdicts $(HANDOFF_VERDICTS)

# the slice budgets beside the boundary figures of flat timing
SLICE_BUDGETS = runs/slice_budgets.rst

slice-budgets:
	python3 scripts/slice_budgets.py --block $(HANDOFF_BLOCK) --out $(SLICE_BUDGETS) --build $(BUILD) \
		$(foreach mode,func shift,--mode $(mode) $(HANDOFF_WORK)/sdc/$(HANDOFF_BLOCK)_$(mode).sdc \
			$(HANDOFF_FLAT_DIR)/$(mode)_SS.boundary $(HANDOFF_FLAT_DIR)/$(mode)_FF.boundary)

# sensor: drop at its pins and its interface timing on the routed top
SENSOR_IR_DIR ?= $(SIGNOFF_OUT)/$(HANDOFF_TOP)/ir
HANDOFF_SENSOR_DIR = $(HANDOFF_WORK)/sensor

handoff_sensor_session = SENSOR_LABEL="$(2) $(1)" SENSOR_INSTANCE=u_sensor \
	SENSOR_LIBERTY="$(LIBERTY_$(1)) $(SLICE_VIEWS)/$(HANDOFF_BLOCK)_$(if $(filter SS,$(1)),slow,fast).lib" \
	SENSOR_NETLIST=$(call netlist_final,$(HANDOFF_TOP)) SENSOR_TOP=$(HANDOFF_TOP) \
	SENSOR_SPEF=$(call spef_final,$(HANDOFF_TOP),$(1)) SENSOR_SDC=$(HANDOFF_WORK)/sdc/$(HANDOFF_TOP)_$(2).sdc \
	SENSOR_INPUTS="EN TRIM SEL" SENSOR_OUTPUTS="TEMP VOLT VALID" \
	SENSOR_SETUP=0.8 SENSOR_HOLD=0.3 SENSOR_LAUNCH=1.2 SENSOR_LATE_DERATE=1.05 \
	$(HANDOFF_TIMING) scripts/sensor_timing.tcl > $(HANDOFF_SENSOR_DIR)/$(2)_$(1).log 2>&1 || failed=1; \
	grep -h -e '^sensor timing' -e '^Error' $(HANDOFF_SENSOR_DIR)/$(2)_$(1).log | tee -a $(HANDOFF_SENSOR_DIR)/sensor.txt;

handoff-sensor: handoff-sources
	@mkdir -p $(HANDOFF_SENSOR_DIR)
	@rm -f $(HANDOFF_SENSOR_DIR)/sensor.txt
	@failed=0; \
	python3 scripts/sensor_ir.py --vdd $(SENSOR_IR_DIR)/VDD.voltage.csv --vss $(SENSOR_IR_DIR)/VSS.voltage.csv \
		--instance u_sensor --power-script $(SENSOR_IR_DIR)/VDD.tcl --liberty views/tvsensor_slow.lib \
		> $(HANDOFF_SENSOR_DIR)/sensor.txt || failed=1; \
	cat $(HANDOFF_SENSOR_DIR)/sensor.txt; \
	$(foreach corner,SS FF,$(foreach mode,func shift,$(call handoff_sensor_session,$(corner),$(mode)))) \
	exit $$failed

# netlists with every physical cell, from the signed-off layouts
HANDOFF_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef \
	fakeram7_64x256.lef fakeram7_2048x39.lef) views/tvsensor.lef
HANDOFF_LEFS_$(HANDOFF_TOP) = $(SLICE_VIEWS)/$(HANDOFF_BLOCK).lef

handoff-netlists:
	@mkdir -p $(HANDOFF_WORK)/netlist
	@for level in $(HANDOFF_BLOCK) $(HANDOFF_TOP); do \
		extra=$$([ $$level = $(HANDOFF_TOP) ] && echo "$(HANDOFF_LEFS_$(HANDOFF_TOP))"); \
		NETLIST_LEFS="$(HANDOFF_LEFS) $$extra" NETLIST_DEF=$(BUILD)/$$level/final/final.def \
		NETLIST_OUT=$(HANDOFF_WORK)/netlist/$${level}_physical.v \
		$(HANDOFF_TIMING) scripts/physical_netlist.tcl > $(HANDOFF_WORK)/netlist/$$level.log 2>&1 \
			|| { grep -h -e FAIL -e '^Error' $(HANDOFF_WORK)/netlist/$$level.log; exit 1; }; \
		grep -h '^physical netlist' $(HANDOFF_WORK)/netlist/$$level.log; \
	done

# excerpts of the reports for runs/, rewritten on every hand-off
handoff-runs: slice-budgets
	python3 scripts/handoff_excerpts.py \
		--flat $(foreach corner,SS FF,$(foreach mode,func shift,$(HANDOFF_FLAT_DIR)/flat_$(mode)_$(corner)_boundary.rpt)) \
		--sensor $(HANDOFF_SENSOR_DIR)/sensor.txt \
		--flat-out runs/handoff_flat_timing.rst --sensor-out runs/handoff_sensor.rst --build $(BUILD)

# Every step runs, in order, and the first that fails stops the package.
handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory view-check
	$(MAKE) --no-print-directory handoff-flat
	$(MAKE) --no-print-directory handoff-sensor
	$(MAKE) --no-print-directory handoff-netlists
	$(MAKE) --no-print-directory handoff-runs
	@rm -rf $(HANDOFF_WORK)/reports && mkdir -p $(HANDOFF_WORK)/reports
	cp $(HANDOFF_FLAT_DIR)/flat_*.rpt $(VIEW_CHECK_DIR)/view_check_*.txt $(HANDOFF_WORK)/reports/
	cp $(HANDOFF_SENSOR_DIR)/sensor.txt $(HANDOFF_WORK)/reports/sensor.txt
	python3 scripts/handoff.py --build $(BUILD) --signoff $(SIGNOFF_OUT) --out $(HANDOFF_DIR) \
		--top $(HANDOFF_TOP) --block $(HANDOFF_BLOCK) --sensor tvsensor --modes func shift \
		--corners $(HANDOFF_CORNERS) --physical $(HANDOFF_WORK)/netlist --reports $(HANDOFF_WORK)/reports \
		--budgets $(SLICE_BUDGETS) --verdicts $(HANDOFF_VERDICTS) \
		--view-layout $(PNR_BUILD)/$(HANDOFF_TOP)/orfs/results/asap7/$(HANDOFF_TOP)/base/6_final.def
