# hand-off package of every level, from their signed-off databases
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/own/handoff
HANDOFF_TOP = usedom_acl
HANDOFF_BLOCK = acl_slice
# an open run, whose misses all stand in the pending list, is handed off too
HANDOFF_VERDICTS ?= PASS OPEN
HANDOFF_CORNERS = slow typ fast
HANDOFF_TIMING = $(TIMING_EXE) -threads $(PNR_THREADS)

# The derivative places the strip's module in its own outline. Its views are
# written under the strip's name and handed off under its own.
HANDOFF_DERIVATIVE ?= usedom_acl_2x2
HANDOFF_DERIVATIVE_SUFFIX = _2x2
HANDOFF_DERIVED = $(HANDOFF_WORK)/$(HANDOFF_DERIVATIVE)
HANDOFF_RENAMED = $(HANDOFF_DERIVED)/renamed

# Liberty corner of each sign-off extraction
spef_corner_slow = SS
spef_corner_typ = TT
spef_corner_fast = FF
LIBERTY_TT = $(call kit_liberty,TT) $(MEMORY_LIBERTY) views/tvsensor_typ.lib

.PHONY: handoff handoff-views view-check handoff-flat handoff-sources handoff-sensor handoff-netlists \
	handoff-rename slice-budgets handoff-runs

# A top's views come from its signed-off layout, which must not be rebuilt
# here, so the layout target is declared done and each corner's view reads
# that corner's sign-off parasitics.
handoff-views:
	@for level in $(HANDOFF_TOP) $(HANDOFF_DERIVATIVE); do \
		for corner in SS TT FF; do \
			test -f $(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef || \
				{ echo "handoff: FAIL: no sign-off parasitics $(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef"; exit 1; }; \
		done; \
		test -f $(PNR_BUILD)/$$level/orfs/results/asap7/$$level/$(SENSOR_ECO_VARIANT)/6_final.odb || \
			{ echo "handoff: FAIL: no routed database of $$level in $(PNR_BUILD)"; exit 1; }; \
		VIEW_SPEF_DIR=$(abspath $(SIGNOFF_OUT))/$$level/parasitics \
			$(MAKE) --no-print-directory views LEVEL=$$level -o final || exit 1; \
	done

# a top's Liberty against a timing run of its routed netlist and sign-off parasitics
VIEW_CHECK_PORTS = key_data[0] clk_core res_valid clk_core s_axi_awvalid clk_axi s_axi_rdata[0] clk_axi sensor_alarm clk_sensor
VIEW_CHECK_TOLERANCE ?= 0.005
VIEW_CHECK_VIEWS ?= $(PNR_BUILD)/$(HANDOFF_TOP)/views
VIEW_CHECK_DIR = $(HANDOFF_WORK)/views

# $(call view_check_session,CORNER,LIBERTY,CELL,NETLIST,SDC,SPEF,FOLDER)
view_check_session = rm -f $(7)/$(1).figures; \
	VIEW_LIBERTY="$(LIBERTY_$(spef_corner_$(1))) $(SLICE_VIEWS)/$(HANDOFF_BLOCK)_$(1).lib" \
	VIEW_NETLIST=$(4) VIEW_TOP=$(3) VIEW_SPEF=$(6) VIEW_SDC=$(5) VIEW_PORTS="$(VIEW_CHECK_PORTS)" \
	VIEW_FIGURES=$(7)/$(1).figures \
	$(HANDOFF_TIMING) scripts/view_timing.tcl > $(7)/$(1).log 2>&1 \
		|| { grep -h -e 'FAIL' -e '^Error' $(7)/$(1).log; failed=1; }; \
	python3 scripts/view_check.py --liberty $(2) --cell $(3) \
		--figures $(7)/$(1).figures --tolerance $(VIEW_CHECK_TOLERANCE) \
		> $(7)/view_check_$(1).txt || failed=1; \
	cat $(7)/view_check_$(1).txt;

# the derivative's renamed views against its renamed netlist
view-check:
	@mkdir -p $(VIEW_CHECK_DIR) $(foreach level,$(HANDOFF_DERIVATIVE),$(HANDOFF_DERIVED)/views)
	@failed=0; \
	$(foreach corner,$(HANDOFF_CORNERS),$(call view_check_session,$(corner),$(VIEW_CHECK_VIEWS)/$(HANDOFF_TOP)_$(corner).lib,$(HANDOFF_TOP),$(call netlist_final,$(HANDOFF_TOP)),$(VIEW_CHECK_VIEWS)/$(HANDOFF_TOP)_$(corner).sdc,$(call spef_final,$(HANDOFF_TOP),$(spef_corner_$(corner))),$(VIEW_CHECK_DIR))) \
	$(foreach level,$(HANDOFF_DERIVATIVE),$(foreach corner,$(HANDOFF_CORNERS),$(call view_check_session,$(corner),$(HANDOFF_RENAMED)/$(level)_$(corner).lib,$(level),$(HANDOFF_RENAMED)/$(level).v,$(PNR_BUILD)/$(level)/views/$(HANDOFF_TOP)_$(corner).sdc,$(call spef_final,$(level),$(spef_corner_$(corner))),$(HANDOFF_DERIVED)/views))) \
	exit $$failed

# flat timing of the four runs that the hand-off reports for each top, with the boundary figures
HANDOFF_FLAT_DIR = $(HANDOFF_WORK)/flat

handoff-flat: export FLAT_BLOCK = $(HANDOFF_BLOCK)
handoff-flat: export FLAT_INSTANCES = u_slice0 u_slice1 u_slice2 u_slice3
handoff-flat: export FLAT_BLOCK_CLOCK = clk_core
handoff-flat: export FLAT_BLOCK_NETLIST = $(call netlist_final,$(HANDOFF_BLOCK))
handoff-flat: export FLAT_TYPICAL_ONLY = fakeram7_64x256
handoff-flat: export FLAT_ESTIMATED = 0

# $(call handoff_flat_session,CORNER,MODE,LEVEL,FOLDER); a derivative's netlist holds the strip's module
handoff_flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBERTY="$(LIBERTY_$(1))" \
	FLAT_TOP=$(HANDOFF_TOP) FLAT_TOP_NETLIST=$(call netlist_final,$(3)) \
	FLAT_SDC=$(HANDOFF_WORK)/sdc/$(3)_$(2).sdc FLAT_BLOCK_SDC=$(HANDOFF_WORK)/sdc/$(HANDOFF_BLOCK)_$(2).sdc \
	FLAT_TOP_SPEF=$(call spef_final,$(3),$(1)) FLAT_BLOCK_SPEF=$(call spef_final,$(HANDOFF_BLOCK),$(1)) \
	FLAT_REPORT=$(4)/flat_$(2)_$(1).rpt FLAT_BOUNDARY=$(4)/$(2)_$(1).boundary \
	FLAT_BOUNDARY_REPORT=$(4)/flat_$(2)_$(1)_boundary.rpt \
	$(HANDOFF_TIMING) scripts/flat_timing.tcl > $(4)/$(2)_$(1).log 2>&1 || failed=1; \
	grep -h -e '^flat timing' -e '^Error' $(4)/$(2)_$(1).log;

handoff-flat: handoff-sources
	@mkdir -p $(HANDOFF_FLAT_DIR) $(foreach level,$(HANDOFF_DERIVATIVE),$(HANDOFF_DERIVED)/flat)
	@failed=0; \
	$(foreach corner,SS FF,$(foreach mode,func shift,$(call handoff_flat_session,$(corner),$(mode),$(HANDOFF_TOP),$(HANDOFF_FLAT_DIR)))) \
	$(foreach level,$(HANDOFF_DERIVATIVE),$(foreach corner,SS FF,$(foreach mode,func shift,$(call handoff_flat_session,$(corner),$(mode),$(level),$(HANDOFF_DERIVED)/flat)))) \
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
	@for level in $(HANDOFF_DERIVATIVE); do \
		for mode in func shift; do \
			python3 scripts/handoff.py source --run $(SIGNOFF_OUT)/$$level --level $$level \
				--key constraints/$(HANDOFF_TOP)_$$mode.sdc --out $(HANDOFF_WORK)/sdc/$${level}_$$mode.sdc \
				--verdicts $(HANDOFF_VERDICTS) || exit 1; \
		done; \
	done
	@python3 scripts/handoff.py source --run $(SIGNOFF_OUT)/$(HANDOFF_BLOCK) --level $(HANDOFF_BLOCK) \
		--key constraints/$(HANDOFF_BLOCK)_budgets.tcl --out $(HANDOFF_WORK)/sdc/$(HANDOFF_BLOCK)_budgets.tcl \
		--verdicts $(HANDOFF_VERDICTS)

# the slice budgets beside the boundary figures of flat timing of each top
SLICE_BUDGETS = runs/slice_budgets.rst

slice-budgets:
	python3 scripts/slice_budgets.py --block $(HANDOFF_BLOCK) --out $(SLICE_BUDGETS) --build $(BUILD) \
		$(foreach mode,func shift,--constraints $(mode) $(HANDOFF_WORK)/sdc/$(HANDOFF_BLOCK)_$(mode).sdc) \
		$(foreach mode,func shift,--top $(HANDOFF_TOP) $(mode) \
			$(HANDOFF_FLAT_DIR)/$(mode)_SS.boundary $(HANDOFF_FLAT_DIR)/$(mode)_FF.boundary) \
		$(foreach level,$(HANDOFF_DERIVATIVE),$(foreach mode,func shift,--top $(level) $(mode) \
			$(HANDOFF_DERIVED)/flat/$(mode)_SS.boundary $(HANDOFF_DERIVED)/flat/$(mode)_FF.boundary))

# sensor: drop at its pins and its interface timing on each routed top
SENSOR_IR_DIR ?= $(SIGNOFF_OUT)/$(HANDOFF_TOP)/ir
HANDOFF_SENSOR_DIR = $(HANDOFF_WORK)/sensor

# $(call handoff_sensor_ir,DROP RUN,FOLDER)
handoff_sensor_ir = python3 scripts/sensor_ir.py --vdd $(1)/VDD.voltage.csv --vss $(1)/VSS.voltage.csv \
		--instance u_sensor --power-script $(1)/VDD.tcl --liberty views/tvsensor_slow.lib \
		> $(2)/sensor.txt || failed=1; \
	cat $(2)/sensor.txt;

# $(call handoff_sensor_session,CORNER,MODE,LEVEL,FOLDER)
handoff_sensor_session = $(SENSOR_CHECK) SENSOR_LABEL="$(2) $(1)" \
	SENSOR_LIBERTY="$(LIBERTY_$(1)) $(SLICE_VIEWS)/$(HANDOFF_BLOCK)_$(if $(filter SS,$(1)),slow,fast).lib" \
	SENSOR_NETLIST=$(call netlist_final,$(3)) SENSOR_TOP=$(HANDOFF_TOP) \
	SENSOR_SPEF=$(call spef_final,$(3),$(1)) SENSOR_SDC=$(HANDOFF_WORK)/sdc/$(3)_$(2).sdc \
	$(HANDOFF_TIMING) scripts/sensor_timing.tcl > $(4)/$(2)_$(1).log 2>&1 || failed=1; \
	grep -h -e '^sensor timing' -e '^Error' $(4)/$(2)_$(1).log | tee -a $(4)/sensor.txt;

handoff-sensor: handoff-sources
	@mkdir -p $(HANDOFF_SENSOR_DIR) $(foreach level,$(HANDOFF_DERIVATIVE),$(HANDOFF_DERIVED)/sensor)
	@rm -f $(HANDOFF_SENSOR_DIR)/sensor.txt $(foreach level,$(HANDOFF_DERIVATIVE),$(HANDOFF_DERIVED)/sensor/sensor.txt)
	@failed=0; \
	$(call handoff_sensor_ir,$(SENSOR_IR_DIR),$(HANDOFF_SENSOR_DIR)) \
	$(foreach corner,SS FF,$(foreach mode,func shift,$(call handoff_sensor_session,$(corner),$(mode),$(HANDOFF_TOP),$(HANDOFF_SENSOR_DIR)))) \
	$(foreach level,$(HANDOFF_DERIVATIVE),$(call handoff_sensor_ir,$(SIGNOFF_OUT)/$(level)/ir,$(HANDOFF_DERIVED)/sensor) \
		$(foreach corner,SS FF,$(foreach mode,func shift,$(call handoff_sensor_session,$(corner),$(mode),$(level),$(HANDOFF_DERIVED)/sensor)))) \
	exit $$failed

# netlists with every physical cell, from the signed-off layouts
HANDOFF_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef \
	fakeram7_64x256.lef fakeram7_2048x39.lef) views/tvsensor.lef

handoff-netlists:
	@mkdir -p $(HANDOFF_WORK)/netlist
	@for level in $(HANDOFF_BLOCK) $(HANDOFF_TOP) $(HANDOFF_DERIVATIVE); do \
		extra=$$([ $$level = $(HANDOFF_BLOCK) ] || echo "$(SLICE_VIEWS)/$(HANDOFF_BLOCK).lef"); \
		NETLIST_LEFS="$(HANDOFF_LEFS) $$extra" NETLIST_DEF=$(BUILD)/$$level/final/final.def \
		NETLIST_OUT=$(HANDOFF_WORK)/netlist/$${level}_physical.v \
		$(HANDOFF_TIMING) scripts/physical_netlist.tcl > $(HANDOFF_WORK)/netlist/$$level.log 2>&1 \
			|| { grep -h -e FAIL -e '^Error' $(HANDOFF_WORK)/netlist/$$level.log; exit 1; }; \
		grep -h '^physical netlist' $(HANDOFF_WORK)/netlist/$$level.log; \
	done

# The derivative's views, netlists and stream take its own name. The stream
# is checked against the strip's, since a chip that places both tops would
# merge two different cells of one name.
handoff-rename:
	@rm -rf $(HANDOFF_RENAMED) && mkdir -p $(HANDOFF_RENAMED)
	@for level in $(HANDOFF_DERIVATIVE); do \
		python3 scripts/handoff.py equivalence --run $(SIGNOFF_OUT)/$$level --level $$level \
			--reference-run $(SIGNOFF_OUT)/$(HANDOFF_TOP) --reference-level $(HANDOFF_TOP) \
			--verdicts $(HANDOFF_VERDICTS) || exit 1; \
		python3 scripts/rename_views.py --old $(HANDOFF_TOP) --new $$level \
			--lef $(PNR_BUILD)/$$level/views/$(HANDOFF_TOP).lef $(HANDOFF_RENAMED)/$$level.lef \
			$(foreach corner,$(HANDOFF_CORNERS),--liberty $(PNR_BUILD)/$$level/views/$(HANDOFF_TOP)_$(corner).lib \
				$(HANDOFF_RENAMED)/$${level}_$(corner).lib) \
			--verilog $(call netlist_final,$$level) $(HANDOFF_RENAMED)/$$level.v \
			--verilog $(HANDOFF_WORK)/netlist/$${level}_physical.v $(HANDOFF_RENAMED)/$${level}_physical.v \
			$(foreach corner,$(HANDOFF_CORNERS),--spef $(SIGNOFF_OUT)/$$level/parasitics/$(spef_corner_$(corner)).spef \
				$(HANDOFF_RENAMED)/$${level}_$(spef_corner_$(corner)).spef) \
			--gds $(BUILD)/$$level/final/final.gds $(HANDOFF_RENAMED)/$$level.gds \
			--reference-gds $(BUILD)/$(HANDOFF_TOP)/final/final.gds \
			--kit-gds $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_*.gds) \
			--block $(HANDOFF_BLOCK) --suffix $(HANDOFF_DERIVATIVE_SUFFIX) --record $(HANDOFF_RENAMED)/record.json \
			> $(HANDOFF_DERIVED)/rename.txt || { cat $(HANDOFF_DERIVED)/rename.txt; exit 1; }; \
		cat $(HANDOFF_DERIVED)/rename.txt; \
	done

# excerpts of the reports for runs/, rewritten on every hand-off
handoff-runs: slice-budgets
	python3 scripts/handoff_excerpts.py \
		--flat $(HANDOFF_TOP) $(foreach corner,SS FF,$(foreach mode,func shift,$(HANDOFF_FLAT_DIR)/flat_$(mode)_$(corner)_boundary.rpt)) \
		$(foreach level,$(HANDOFF_DERIVATIVE),--flat $(level) \
			$(foreach corner,SS FF,$(foreach mode,func shift,$(HANDOFF_DERIVED)/flat/flat_$(mode)_$(corner)_boundary.rpt))) \
		--sensor $(HANDOFF_TOP) $(HANDOFF_SENSOR_DIR)/sensor.txt \
		$(foreach level,$(HANDOFF_DERIVATIVE),--sensor $(level) $(HANDOFF_DERIVED)/sensor/sensor.txt) \
		--flat-out runs/handoff_flat_timing.rst --sensor-out runs/handoff_sensor.rst --build $(BUILD)

# Every step runs, in order, and the first that fails stops the package.
handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-netlists
	$(MAKE) --no-print-directory handoff-rename
	$(MAKE) --no-print-directory view-check
	$(MAKE) --no-print-directory handoff-flat
	$(MAKE) --no-print-directory handoff-sensor
	$(MAKE) --no-print-directory handoff-runs
	@rm -rf $(HANDOFF_WORK)/reports && mkdir -p $(HANDOFF_WORK)/reports
	cp $(HANDOFF_FLAT_DIR)/flat_*.rpt $(VIEW_CHECK_DIR)/view_check_*.txt $(HANDOFF_WORK)/reports/
	cp $(HANDOFF_SENSOR_DIR)/sensor.txt $(HANDOFF_WORK)/reports/sensor.txt
	$(foreach level,$(HANDOFF_DERIVATIVE),\
		for report in $(HANDOFF_DERIVED)/flat/flat_*.rpt $(HANDOFF_DERIVED)/views/view_check_*.txt \
			$(HANDOFF_DERIVED)/sensor/sensor.txt $(HANDOFF_DERIVED)/rename.txt; do \
			cp $$report $(HANDOFF_WORK)/reports/$(level)_$$(basename $$report) || exit 1; \
		done;)
	python3 scripts/handoff.py --build $(BUILD) --signoff $(SIGNOFF_OUT) --out $(HANDOFF_DIR) \
		--top $(HANDOFF_TOP) --block $(HANDOFF_BLOCK) --sensor tvsensor --modes func shift \
		--corners $(HANDOFF_CORNERS) --physical $(HANDOFF_WORK)/netlist --reports $(HANDOFF_WORK)/reports \
		--budgets $(SLICE_BUDGETS) --verdicts $(HANDOFF_VERDICTS) \
		--view-layout $(PNR_BUILD)/$(HANDOFF_TOP)/orfs/results/asap7/$(HANDOFF_TOP)/$(SENSOR_ECO_VARIANT)/6_final.def \
		$(foreach level,$(HANDOFF_DERIVATIVE),--derivative $(level) --renamed $(HANDOFF_RENAMED)/record.json \
			--derivative-view-layout $(PNR_BUILD)/$(level)/orfs/results/asap7/$(level)/$(SENSOR_ECO_VARIANT)/6_final.def)
