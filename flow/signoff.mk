# sign-off of every level, with the project's own checks after each run
OWN_BUILD = $(BUILD)/own
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_LEVELS = acl_slice usedom_acl usedom_acl_2x2
# more options for each run, such as --record or --release
SIGNOFF_ARGS ?=

# final reads the sign-off runs' outputs, routed the layout flow's own, and placed
# the placed databases with estimated parasitics
OWN_STAGE ?= final

.PHONY: signoff own-checks scan-shift vt-share flat-timing clock-skew sensor-ir sensor-timing placed-views \
	release-compare slice-lef release-2-0-compare release-2-1-compare release-2-2-compare patch-timing mask-diff

# The derivative places the strip's netlist, so its checks name the module
# usedom_acl. The checks of a top alone judge the derivative when it is the
# level, and the strip otherwise.
own_module = $(if $(filter usedom_acl_2x2,$(1)),usedom_acl,$(1))
OWN_TOP = $(if $(filter usedom_acl_2x2,$(LEVEL)),usedom_acl_2x2,usedom_acl)

# Every level is judged even when an earlier step failed, so that one run
# shows all the work left. The slice goes first because the tops' runs read its verdict.
signoff: $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/$(level)/final/final.def) release-1-3
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff:$$level"; \
		$(MAKE) --no-print-directory own-checks LEVEL=$$level OWN_STAGE=final || failed="$$failed own:$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL ($$failed )"; exit 1; fi; \
	echo "make signoff: PASS"

# the layout of a level, from its own rules
$(BUILD)/%/final/final.def:
	$(MAKE) --no-print-directory final LEVEL=$*

OWN_CHECKS_acl_slice = scan-shift vt-share $(if $(filter final,$(OWN_STAGE)),slice-lef)
OWN_CHECKS_usedom_acl = scan-shift vt-share flat-timing clock-skew \
	$(if $(filter final,$(OWN_STAGE)),sensor-ir sensor-timing memory-timing check-rail-ends patch-timing mask-diff release-compare \
	release-2-0-compare release-2-2-compare)
OWN_CHECKS_usedom_acl_2x2 = scan-shift vt-share flat-timing clock-skew \
	$(if $(filter final,$(OWN_STAGE)),sensor-ir sensor-timing memory-timing check-rail-ends patch-timing mask-diff release-2-1-compare \
	release-2-2-compare)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS_$(LEVEL)); do \
		$(MAKE) --no-print-directory $$check LEVEL=$(LEVEL) OWN_STAGE=$(OWN_STAGE) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks $(LEVEL): FAIL ($$failed )"; exit 1; fi; \
	echo "own checks $(LEVEL): PASS"

# netlists and parasitics
netlist_final = $(SIGNOFF_OUT)/$(1)/layout/final.v
spef_final = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef
netlist_routed = $(BUILD)/$(1)/final/final.v
spef_routed = $(BUILD)/$(1)/final/final.spef
netlist_placed = $(OWN_BUILD)/placed/$(1)/placed.v
spef_placed = $(OWN_BUILD)/placed/$(1)/estimated.spef
own_netlist = $(call netlist_$(OWN_STAGE),$(1))
own_spef = $(call spef_$(OWN_STAGE),$(1),$(2))

# cell libraries by corner
KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_liberty = $(foreach vt,RVT LVT SLVT,\
	$(KIT_LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIBERTY)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIBERTY)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MEMORY_LIBERTY = $(KIT_LIBERTY)/fakeram7_64x256.lib $(KIT_LIBERTY)/fakeram7_2048x39.lib
LIBERTY_SS = $(call kit_liberty,SS) $(MEMORY_LIBERTY) views/tvsensor_slow.lib
LIBERTY_FF = $(call kit_liberty,FF) $(MEMORY_LIBERTY) views/tvsensor_fast.lib

# placed netlists with parasitics estimated from placement, for dry runs before routing
define placed_views
$(call netlist_placed,$(1)) $(call spef_placed,$(1)) &: $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/3_place.odb scripts/placed_views.tcl
	@mkdir -p $(OWN_BUILD)/placed/$(1)
	@echo "placed views of $(1): netlist and estimated parasitics"
	@PLACED_ODB=$$< PLACED_LIBERTY="$(LIBERTY_SS)" PLACED_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	PLACED_NETLIST=$(call netlist_placed,$(1)) PLACED_SPEF=$(call spef_placed,$(1)) \
	$(TIMING_EXE) scripts/placed_views.tcl > $(OWN_BUILD)/placed/$(1)/placed_views.log 2>&1 \
		|| { tail -20 $(OWN_BUILD)/placed/$(1)/placed_views.log; exit 1; }
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call placed_views,$(level))))

placed-views: $(foreach level,$(SIGNOFF_LEVELS),$(call netlist_placed,$(level)))

# the placed views that a check of LEVEL reads: its own and the slice's
own_placed = $(if $(filter placed,$(OWN_STAGE)),$(foreach level,$(sort acl_slice $(1)),$(call netlist_placed,$(level))))

# scan shift through every chain, with scan_mode and scan_en held at 1
SCAN_MODELS_acl_slice = models/fakeram7_64x256.sv
# spare flops are not stitched: their data is tied and nothing reads them
SCAN_SPARES = --exempt '*spare_*_dff_*'
SCAN_ARGS_acl_slice = --clock clk_core --set scan_en=1 --set rst_core_n=1 $(SCAN_SPARES)
SCAN_MODELS_usedom_acl = models/fakeram7_64x256.sv models/fakeram7_2048x39.sv tb/tvsensor_env_pkg.sv tb/tvsensor_model.sv
SCAN_ARGS_usedom_acl = --block $(call own_netlist,acl_slice) \
	--clock clk_core --clock clk_axi --clock clk_sensor \
	--set scan_mode=1 --set scan_en=1 --set rst_core_n=1 --set rst_axi_n=1 --set rst_sensor_n=1 \
	--exempt 'u_reset_*.u_stage[12]' $(SCAN_SPARES)
SCAN_MODELS_usedom_acl_2x2 = $(SCAN_MODELS_usedom_acl)
SCAN_ARGS_usedom_acl_2x2 = $(SCAN_ARGS_usedom_acl)

scan-shift: $(call own_placed,$(LEVEL))
	python3 scripts/scan_shift.py --netlist $(call own_netlist,$(LEVEL)) --top $(call own_module,$(LEVEL)) \
		$(addprefix --model ,$(SCAN_MODELS_$(LEVEL))) $(SCAN_ARGS_$(LEVEL)) \
		--simulator '$(SCAN_SIMULATOR)' --out $(OWN_BUILD)/scan/$(OWN_STAGE)/$(LEVEL)

# SLVT share of each level and of the whole
VT_ARGS_usedom_acl = --block $(call own_netlist,acl_slice)
VT_ARGS_usedom_acl_2x2 = $(VT_ARGS_usedom_acl)

vt-share: $(call own_placed,$(LEVEL))
	python3 scripts/vt_share.py --netlist $(call own_netlist,$(LEVEL)) $(VT_ARGS_$(LEVEL))

# flat timing of a top with its four slices, one session for each corner and mode
FLAT_CORNERS = SS FF
FLAT_DIR = $(OWN_BUILD)/flat/$(if $(filter usedom_acl_2x2,$(OWN_TOP)),usedom_acl_2x2/)$(OWN_STAGE)

flat-timing: export FLAT_TOP = usedom_acl
flat-timing: export FLAT_BLOCK = acl_slice
flat-timing: export FLAT_INSTANCES = u_slice0 u_slice1 u_slice2 u_slice3
flat-timing: export FLAT_TOP_NETLIST = $(call own_netlist,$(OWN_TOP))
flat-timing: export FLAT_BLOCK_NETLIST = $(call own_netlist,acl_slice)
flat-timing: export FLAT_TYPICAL_ONLY = fakeram7_64x256
flat-timing: export FLAT_ESTIMATED = $(if $(filter placed,$(OWN_STAGE)),1,0)

flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBERTY="$(LIBERTY_$(1))" \
	FLAT_SDC=constraints/usedom_acl_$(2).sdc FLAT_BLOCK_SDC=constraints/acl_slice_$(2).sdc \
	FLAT_TOP_SPEF=$(call own_spef,$(OWN_TOP),$(1)) FLAT_BLOCK_SPEF=$(call own_spef,acl_slice,$(1)) \
	FLAT_REPORT=$(FLAT_DIR)/$(2)_$(1).rpt FLAT_CLASS_REPORT=$(FLAT_DIR)/$(2)_$(1).classes \
	FLAT_CLOCK_PAIR="clk_axi clk_core" \
	$(TIMING_EXE) scripts/flat_timing.tcl > $(FLAT_DIR)/$(2)_$(1).log 2>&1 || failed=1; \
	grep -h -e '^flat timing' -e '^Error' $(FLAT_DIR)/$(2)_$(1).log;

flat-timing: $(call own_placed,$(OWN_TOP))
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,func shift,$(call flat_session,$(corner),$(mode)))) \
	exit $$failed

# The skew that the chip may leave between the clk_axi and clk_core pins,
# from the paths between the two domains in the flat timing of each mode
clock-skew:
	python3 scripts/clock_skew.py --first clk_axi --second clk_core \
		$(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),--log $(mode) $(corner) $(FLAT_DIR)/$(mode)_$(corner).log))

# The sensor interface on the routed top and its own extraction, in both
# modes at SS and FF: settings into the sensor against its Liberty, and the
# codes captured for any launch from 0 to 1.2 ns after its CLK.
SENSOR_TIMING_DIR = $(OWN_BUILD)/sensor_timing/$(OWN_TOP)
SENSOR_CHECK = SENSOR_INSTANCE=u_sensor SENSOR_INPUTS="EN TRIM SEL" SENSOR_OUTPUTS="TEMP VOLT VALID" \
	SENSOR_SETUP=0.8 SENSOR_HOLD=0.3 SENSOR_EARLIEST=0 SENSOR_LATEST=1.2 \
	SENSOR_EARLY_DERATE=0.95 SENSOR_LATE_DERATE=1.05

sensor_session = $(SENSOR_CHECK) SENSOR_LABEL="$(2) $(1)" \
	SENSOR_LIBERTY="$(LIBERTY_$(1)) $(SLICE_VIEWS)/acl_slice_$(if $(filter SS,$(1)),slow,fast).lib" \
	SENSOR_NETLIST=$(call netlist_routed,$(OWN_TOP)) SENSOR_TOP=usedom_acl \
	SENSOR_SPEF=$(call spef_routed,$(OWN_TOP)) SENSOR_SDC=constraints/usedom_acl_$(2).sdc \
	$(TIMING_EXE) scripts/sensor_timing.tcl > $(SENSOR_TIMING_DIR)/$(2)_$(1).log 2>&1 || failed=1; \
	grep -h -e '^sensor timing' -e '^Error' $(SENSOR_TIMING_DIR)/$(2)_$(1).log | grep -v ' endpoint '; \
	grep -h ' endpoint .* FAIL' $(SENSOR_TIMING_DIR)/$(2)_$(1).log | head -5;

sensor-timing:
	@mkdir -p $(SENSOR_TIMING_DIR)
	@failed=0; \
	$(foreach corner,SS FF,$(foreach mode,func shift,$(call sensor_session,$(corner),$(mode)))) \
	exit $$failed

# clock gates and inputs of the action memories on the routed top and its own
# extraction, setup at SS and hold at FF in functional mode
MEMORY_DIR = $(OWN_BUILD)/memory$(if $(filter usedom_acl_2x2,$(OWN_TOP)),/usedom_acl_2x2)
# 0 for a release without the memory clock gates
MEMORY_GATED ?= 1

.PHONY: memory-timing
memory-timing: export MEMORY_TOP = usedom_acl
memory-timing: export MEMORY_CLOCK = clk_core
memory-timing: export MEMORY_MACROS = $(foreach slice,0 1 2 3,u_actions.u_action$(slice).u_macro)
memory-timing: export MEMORY_CLOCK_GATES = $(foreach slice,0 1 2 3,u_actions.g_memory_clock[$(slice)].u_gate.u_cell)
memory-timing: export MEMORY_WORD_GATES = u_actions.u_word_gate.u_cell
memory-timing: export MEMORY_NETLIST = $(call netlist_routed,$(OWN_TOP))
memory-timing: export MEMORY_SPEF = $(call spef_routed,$(OWN_TOP))
memory-timing: export MEMORY_SDC = constraints/usedom_acl_func.sdc

memory_session = MEMORY_CORNER=$(1) MEMORY_GATED=$(MEMORY_GATED) MEMORY_LIBERTY="$(LIBERTY_$(1)) $(SLICE_VIEWS)/acl_slice_$(2).lib" \
	MEMORY_REPORT=$(MEMORY_DIR)/func_$(1).rpt \
	$(TIMING_EXE) -threads $(PNR_THREADS) scripts/memory_timing.tcl > $(MEMORY_DIR)/func_$(1).log 2>&1 || failed=1; \
	grep -h -e '^memory timing' -e '^Error' $(MEMORY_DIR)/func_$(1).log;

memory-timing:
	@mkdir -p $(MEMORY_DIR)
	@failed=0; \
	$(call memory_session,SS,slow) $(call memory_session,FF,fast) \
	exit $$failed

# static drop at the sensor's supply pins, from the top's sign-off run at the SS supply
sensor-ir:
	python3 scripts/sensor_ir.py --vdd $(SIGNOFF_OUT)/$(OWN_TOP)/ir/VDD.voltage.csv \
		--vss $(SIGNOFF_OUT)/$(OWN_TOP)/ir/VSS.voltage.csv --instance u_sensor

# the rebuilt release 1.3 layouts against the release's checksums
release-compare: release-1-3
	python3 scripts/base_compare.py --build $(BUILD)/release_1_3/build --reference runs/release_1_3_checksums.txt

# The slice of this tree and the slice and strip that release 2.1's tree
# builds must stay release 2.0's, at the thread count of the checksums.
RELEASE_2_0_SLICE = $(OWN_BUILD)/release_2_0_slice.txt

release-2-0-compare: release-2-1
	$(MAKE) --no-print-directory final LEVEL=acl_slice PNR_THREADS=$(RELEASE_THREADS)
	@mkdir -p $(OWN_BUILD)
	grep -e '^#' -e '^acl_slice/' runs/release_2_0_checksums.txt > $(RELEASE_2_0_SLICE)
	python3 scripts/base_compare.py --build $(BUILD) --reference $(RELEASE_2_0_SLICE)
	python3 scripts/base_compare.py --build $(BUILD)/release_2_1/build --reference runs/release_2_0_checksums.txt

# the derivative that release 2.1's tree builds, the start of its patch
release-2-1-compare: release-2-1
	python3 scripts/base_compare.py --build $(BUILD)/release_2_1/build --reference runs/release_2_1_checksums.txt

# The release 2.2 layout that this tree rebuilds as the start of release
# 2.2.1 must be the one released, at the thread count of the checksums.
RELEASE_2_2_LEVEL = $(OWN_BUILD)/release_2_2_$(LEVEL).txt

release-2-2-compare:
	$(MAKE) --no-print-directory patch LEVEL=$(LEVEL) PNR_THREADS=$(RELEASE_THREADS)
	@mkdir -p $(OWN_BUILD)
	grep -e '^#' -e '^$(LEVEL)/' runs/release_2_2_checksums.txt > $(RELEASE_2_2_LEVEL)
	python3 scripts/base_compare.py --build $(BUILD)/release_2_2 --reference $(RELEASE_2_2_LEVEL)

# The paths through the nets of the release 2.2 patch, on the level's own
# extraction, one session a corner
PATCH_NETS = patch_* u_sensor_side.tick_* u_sensor_core.tick_* u_sensor_core.u_tick_sync.first_n u_sensor_core.no_edge
PATCH_TIMING_DIR = $(OWN_BUILD)/patch_timing/$(LEVEL)

patch_session = PATCH_CORNER=$(1) PATCH_TOP=usedom_acl PATCH_NETS='$(PATCH_NETS)' \
	PATCH_LIBERTY="$(LIBERTY_$(1)) $(SLICE_VIEWS)/acl_slice_$(2).lib" PATCH_SDC=constraints/usedom_acl_func.sdc \
	PATCH_NETLIST=$(call netlist_routed,$(LEVEL)) PATCH_SPEF=$(call spef_routed,$(LEVEL)) \
	$(TIMING_EXE) scripts/patch_timing.tcl > $(PATCH_TIMING_DIR)/$(1).log 2>&1 || failed=1; \
	grep -h -e '^patch timing' -e '^Error' $(PATCH_TIMING_DIR)/$(1).log;

patch-timing:
	@mkdir -p $(PATCH_TIMING_DIR)
	@failed=0; $(call patch_session,SS,slow) $(call patch_session,FF,fast) exit $$failed

# The layers in which the final stream differs from the release 2.2 layout,
# its start, and from the release 2.1 tree's layout, the base of chips on
# release 2.0 or 2.1. The hold buffers of release 2.2.1 are new cells, so
# base layers may differ and are listed.
mask-diff:
	python3 scripts/mask_diff.py --before $(BUILD)/release_2_2/$(LEVEL)/final/final.gds \
		--after $(BUILD)/$(LEVEL)/final/final.gds --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --base-changes
	python3 scripts/mask_diff.py --before $(BUILD)/release_2_1/build/$(LEVEL)/final/final.gds \
		--after $(BUILD)/$(LEVEL)/final/final.gds --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --base-changes

# The top places the slice by its LEF, whose size, pins and pin shapes must
# stay those of release 1.3. A difference in the blockages is listed.
slice-lef: release-1-3
	python3 scripts/lef_compare.py --before $(BUILD)/release_1_3/build/acl_slice/views/acl_slice.lef \
		--after $(BUILD)/acl_slice/views/acl_slice.lef --macro acl_slice
