PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8
PNR_BUILD = $(abspath $(BUILD))
PNR_DIR = $(PNR_BUILD)/$(LEVEL)
PNR_RESULTS = $(PNR_DIR)/orfs/results/asap7/$(LEVEL)/base
PNR_LOGS = $(PNR_DIR)/orfs/logs/asap7/$(LEVEL)/base
PNR_STAMPS = $(PNR_DIR)/stamps

# Release 1.2, the metal-only patch on the release 1.1 layouts, is rebuilt
# from its own commit by its own rules, and release 1.1 from its own commit
# beneath it, since release 1.2's rules take release 1.1 from the history.
RELEASE_1_1_COMMIT = 1be12e67b2fb09d186eb4deda7c525243dd1d9f3
RELEASE_1_2_COMMIT = 718da8a4bc5678c8afac1e1717722d2c9182420e
RELEASE_1_2_DIR = $(PNR_BUILD)/release_1_2

# release 1.3, the 1.0 GHz grade
RELEASE_1_3_COMMIT = e6c820d5665f45ceb9a32822fc2021906df679f0
RELEASE_1_3_DIR = $(PNR_BUILD)/release_1_3

# Release 2.1's tree builds the release 2.0 slice and strip unchanged and
# the release 2.1 derivative: the two tops are the starts of release 2.2,
# the metal-only patch.
RELEASE_2_1_COMMIT = 107cd82f0d4b1502b5def41a5adb724c45f5b29a
RELEASE_2_1_DIR = $(PNR_BUILD)/release_2_1

# The release rebuilds run at the 8 threads that their checksums were
# taken at, because the router's threaded stages need not repeat a layout
# exactly at another count.
RELEASE_THREADS = 8

# The stock flow reruns synthesis on every call unless its outputs are
# declared old with -o, so the netlist and SDC are copied in by hand.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
	CTS_TOOL_ARGS="$(PNR_CTS_OPTIONS_$(LEVEL))" \
	WORK_HOME=$(PNR_DIR)/orfs BUILD_DIR=$(PNR_BUILD) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
	-o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# The tree builder's own options, which the levels' configurations pass on
# in CTS_ARGS with their clock cells: a latency that the constraints set on a
# register pin is built as skew, and the top's core tree, which spans the
# strip, has its skew bounded to 40 ps.
PNR_CTS_OPTIONS_acl_slice = -latency_as_skew
PNR_CTS_OPTIONS_usedom_acl = -latency_as_skew -max_skew 40
PNR_CTS_OPTIONS_usedom_acl_2x2 = -latency_as_skew -max_skew 40

# the derivative places the strip's netlist and constraints in its own outline
PNR_TOPS = usedom_acl usedom_acl_2x2
PNR_DESIGN = $(if $(filter usedom_acl_2x2,$(LEVEL)),usedom_acl,$(LEVEL))

PNR_NETLIST = $(PNR_BUILD)/$(PNR_DESIGN)/synth/synth.v
PNR_SDC = $(CURDIR)/constraints/$(PNR_DESIGN)_flow.sdc
PNR_BUDGETS = $(wildcard constraints/$(PNR_DESIGN)_budgets.tcl)

# the top reads the slice as a block, from its routed views unless told otherwise
SLICE_VIEWS ?= $(PNR_BUILD)/acl_slice/views
export SLICE_VIEWS
PNR_BLOCKS_usedom_acl = $(SLICE_VIEWS)/acl_slice.lef $(foreach corner,slow typ fast,$(SLICE_VIEWS)/acl_slice_$(corner).lib)
PNR_BLOCKS_usedom_acl_2x2 = $(PNR_BLOCKS_usedom_acl)
PNR_BLOCKS_acl_slice =

# files each stage reads besides the stage before it
PNR_INPUTS_synth = $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc $(PNR_BUDGETS) \
	flow/common/asap7.mk flow/$(LEVEL)/config.mk $(PNR_BLOCKS_$(LEVEL))
PNR_INPUTS_floorplan = $(PNR_DIR)/floorplan/floorplan.tcl flow/tapcell.tcl flow/scan_swap.tcl flow/route_layers.tcl \
	$(PNR_HOOKS_$(LEVEL))
PNR_HOOKS_acl_slice = flow/acl_slice/pins.tcl flow/slice_macros.tcl flow/slice_pdn.tcl
PNR_HOOKS_usedom_acl = flow/usedom_acl/pins.tcl flow/top_macros.tcl flow/top_pdn.tcl
PNR_HOOKS_usedom_acl_2x2 = $(PNR_DIR)/floorplan/pins.tcl flow/derivative_macros.tcl flow/top_pdn.tcl
PNR_INPUTS_place = flow/scan_stitch.tcl flow/place_repair.tcl flow/spares.tcl $(if $(filter $(PNR_TOPS),$(LEVEL)),flow/top_release_areas.tcl)
PNR_INPUTS_checks = flow/place_checks.tcl tools/place_reports.tcl $(PNR_SDC) $(PNR_BUDGETS)
PNR_INPUTS_cts = $(PNR_STAMPS)/cts.options flow/cts_sinks.tcl flow/cts_repair.tcl flow/clock_report.tcl flow/rail_ends.tcl $(if $(filter $(PNR_TOPS),$(LEVEL)),flow/cts_match.tcl)
PNR_INPUTS_route = $(if $(filter acl_slice,$(LEVEL)),flow/grt_hold.tcl)
PNR_INPUTS_eco = tools/eco.mk tools/eco_repair.tcl flow/routed_eco.tcl flow/extraction.tcl
PNR_INPUTS_finish = $(if $(filter $(PNR_TOPS),$(LEVEL)),flow/top_layer_rc.tcl $(PNR_BUILD)/acl_slice/final/final.gds)

# results that each stage writes, by name prefix
PNR_OUTPUTS_synth = 1_synth
PNR_OUTPUTS_floorplan = 2_
PNR_OUTPUTS_place = 3_
PNR_OUTPUTS_cts = 4_
PNR_OUTPUTS_route = 5_ route.guide
PNR_OUTPUTS_eco = 5_4_eco
PNR_OUTPUTS_finish = 6_

# the final report writes several results behind one log, and the stream comes last
PNR_ORDER_finish = $(addprefix $(PNR_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.sdc) $(PNR_LOGS)/6_report.log \
	$(addprefix $(PNR_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_merged.gds 6_final.gds)

# A stage is redone when the content of its inputs or the stamp of the stage
# before it changes. A fresh checkout gives every file a new date, so where
# nothing changed the stage's results are touched in order to keep the stock
# flow from redoing them by date.
# $(call pnr_stamp,STAGE,PREVIOUS STAGE,LATER STAGES)
define pnr_stamp
	mkdir -p $(PNR_STAMPS) $(PNR_RESULTS)
	cat $(PNR_INPUTS_$(1)) $(if $(2),$(PNR_STAMPS)/$(2)) | sha256sum > $(PNR_STAMPS)/$(1).new
	if cmp -s $(PNR_STAMPS)/$(1).new $(PNR_STAMPS)/$(1); then \
		for file in $(if $(PNR_ORDER_$(1)),$(PNR_ORDER_$(1)),$$(ls -d $(addprefix $(PNR_RESULTS)/,$(addsuffix *,$(PNR_OUTPUTS_$(1)))) 2>/dev/null | sort)); do \
			touch -c $$file; \
		done; \
	else \
		for prefix in $(foreach stage,$(1) $(3),$(PNR_OUTPUTS_$(stage))); do \
			rm -rf $(PNR_RESULTS)/$$prefix* $(PNR_LOGS)/$$prefix*; \
		done; \
	fi
	mv $(PNR_STAMPS)/$(1).new $(PNR_STAMPS)/$(1)
endef

.PHONY: netlist floorplan place equiv-placed equiv-routed cts grt route release-1-2 release-1-3 release-2-1 finish patch sensor-eco final views slice-views abstract \
	layout-picture

# synthesis reruns only when its sources change in content
PNR_SYNTH_INPUTS = $(SYNTH_FILES_$(LEVEL)) tools/synth.tcl constraints/$(LEVEL)_func.sdc $(PNR_BUDGETS) $(SYNTH_MACROS_$(LEVEL))

ifeq ($(LEVEL),usedom_acl_2x2)
netlist:
	$(MAKE) --no-print-directory netlist LEVEL=usedom_acl
else
netlist:
	mkdir -p $(PNR_STAMPS)
	cat $(PNR_SYNTH_INPUTS) | sha256sum > $(PNR_STAMPS)/netlist.new
	if ! cmp -s $(PNR_STAMPS)/netlist.new $(PNR_STAMPS)/netlist || ! test -f $(PNR_NETLIST); then \
		rm -f $(PNR_NETLIST) && $(MAKE) --no-print-directory synth LEVEL=$(LEVEL); \
	fi
	mv $(PNR_STAMPS)/netlist.new $(PNR_STAMPS)/netlist
endif

# The generator sizes the slice from the top's outline, so both levels'
# netlists must exist, or the slice is sized from the planned top and comes
# out wider in a clean build.
floorplan: $(PNR_BLOCKS_$(LEVEL)) $(if $(filter $(PNR_TOPS),$(LEVEL)),slice-views)
	$(MAKE) --no-print-directory netlist LEVEL=acl_slice
	$(MAKE) --no-print-directory netlist LEVEL=usedom_acl
	$(if $(filter usedom_acl_2x2,$(LEVEL)),python3 floorplan/derivative.py --out $(PNR_DIR)/floorplan \
		--slice-lef $(SLICE_VIEWS)/acl_slice.lef --strip-pins flow/usedom_acl/pins.tcl,python3 floorplan/floorplan.py \
		--level $(LEVEL) --out $(PNR_DIR)/floorplan) \
		--slice-netlist $(PNR_BUILD)/acl_slice/synth/synth.v --top-netlist $(PNR_BUILD)/usedom_acl/synth/synth.v
	mkdir -p $(PNR_RESULTS)
	cmp -s $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v || cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cmp -s $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc || cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(foreach table,$(PNR_BUDGETS),cmp -s $(table) $(PNR_RESULTS)/$(notdir $(table)) || cp $(table) $(PNR_RESULTS)/)
	$(call pnr_stamp,synth,,floorplan place cts route finish)
	$(call pnr_stamp,floorplan,synth,place cts route finish)
	$(PNR_FLOW) floorplan

# global placement, then legalisation, then the checks that gate the run
place: floorplan
	$(call pnr_stamp,place,floorplan,cts route finish)
	$(PNR_FLOW) place
	mkdir -p $(PNR_DIR)/place
	cat $(PNR_INPUTS_checks) $(PNR_STAMPS)/place | sha256sum > $(PNR_STAMPS)/checks.new
	if ! cmp -s $(PNR_STAMPS)/checks.new $(PNR_STAMPS)/checks || ! test -f $(PNR_DIR)/place/placed.v; then \
		rm -f $(PNR_DIR)/place/checks.txt $(PNR_DIR)/place/placed.v && \
		$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_6_place_checks \
			PLACE_REPORTS_TCL=$(CURDIR)/tools/place_reports.tcl \
			PLACE_CHECK_DIR=$(PNR_DIR)/place CHECK_SDC_FILE=$(PNR_SDC); \
	fi
	mv $(PNR_STAMPS)/checks.new $(PNR_STAMPS)/checks
	@grep -h "^place " $(PNR_DIR)/place/checks.txt
	@! grep -q FAIL $(PNR_DIR)/place/checks.txt
	@grep -h "worst slack max" $(PNR_DIR)/place/timing.txt

# the placed netlist, chains stitched, against the RTL
PLACED_NETLIST ?= $(PNR_DIR)/place/placed.v

equiv-placed:
	test -f $(PLACED_NETLIST) || $(MAKE) --no-print-directory place LEVEL=$(LEVEL)
	$(MAKE) --no-print-directory eqcheck LEVEL=$(PNR_DESIGN) EQCHECK_NETLIST=$(PLACED_NETLIST) \
		EQCHECK_DIR=$(PNR_BUILD)/eqcheck/$(LEVEL)

# the routed netlist against the RTL; the derivative against the strip's RTL
equiv-routed: final
	$(MAKE) --no-print-directory eqcheck LEVEL=$(PNR_DESIGN) EQCHECK_NETLIST=$(PNR_DIR)/final/final.v \
		EQCHECK_DIR=$(PNR_BUILD)/eqcheck/$(LEVEL)

# clock tree, with timing repaired against the tree's own arrivals
cts: place
	mkdir -p $(PNR_STAMPS) && echo '$(PNR_CTS_OPTIONS_$(LEVEL))' > $(PNR_STAMPS)/cts.options
	$(call pnr_stamp,cts,place,route finish)
	$(PNR_FLOW) cts

# The last violations are repaired on the routed database and the level's
# own extraction (tools/eco.mk), and the result takes the place of the
# router's own.
route: cts
	$(call pnr_stamp,route,cts,eco finish)
	$(PNR_FLOW) route
	$(call pnr_stamp,eco,route,finish)
	if ! test -f $(PNR_RESULTS)/5_4_eco.odb; then \
		$(MAKE) --no-print-directory routed-eco LEVEL=$(LEVEL) BUILD=$(BUILD) && \
		cp $(PNR_RESULTS)/5_4_eco.odb $(PNR_RESULTS)/5_route.odb; \
	fi

# A release's tree, built in an environment of its own so that no setting
# of this tree leaks in.
# $(call release_build,COMMIT,FOLDER OF THE TREE,BUILD FOLDER[,THREADS[,LEVELS]])
define release_build
	mkdir -p $(2)/tree && git -C $(CURDIR) archive $(1) | tar -x -C $(2)/tree && \
	for level in $(or $(5),usedom_acl); do \
		env -i PATH="$$PATH" HOME="$$HOME" TMPDIR="$${TMPDIR:-/tmp}" FLOW_HOME="$(FLOW_HOME)" \
			PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE" \
			make -C $(2)/tree final LEVEL=$$level BUILD=$(3) PNR_THREADS=$(or $(4),$(PNR_THREADS)) \
			>> $(2)/build.log 2>&1 || { tail -30 $(2)/build.log; exit 1; }; \
	done; \
	echo $(1) > $(2)/commit
endef

# Both levels of release 1.2. Its rules find the release 1.1 layouts built
# beneath its own build folder and do not build them again.
release-1-2:
	if [ "$$(cat $(RELEASE_1_2_DIR)/commit 2>/dev/null)" != $(RELEASE_1_2_COMMIT) ] || \
			! test -f $(RELEASE_1_2_DIR)/build/usedom_acl/final/final.def; then \
		rm -rf $(RELEASE_1_2_DIR) && \
		$(call release_build,$(RELEASE_1_1_COMMIT),$(RELEASE_1_2_DIR)/build/release_1_1,$(RELEASE_1_2_DIR)/build/release_1_1/build) && \
		$(call release_build,$(RELEASE_1_2_COMMIT),$(RELEASE_1_2_DIR),$(RELEASE_1_2_DIR)/build); \
	fi

# Both levels of release 1.3. Its pins come from committed tables, so it
# needs no earlier release.
release-1-3:
	if [ "$$(cat $(RELEASE_1_3_DIR)/commit 2>/dev/null)" != $(RELEASE_1_3_COMMIT) ] || \
			! test -f $(RELEASE_1_3_DIR)/build/usedom_acl/final/final.def; then \
		rm -rf $(RELEASE_1_3_DIR) && \
		$(call release_build,$(RELEASE_1_3_COMMIT),$(RELEASE_1_3_DIR),$(RELEASE_1_3_DIR)/build,$(RELEASE_THREADS)); \
	fi

# The three levels of release 2.1, from its commit.
release-2-1:
	if [ "$$(cat $(RELEASE_2_1_DIR)/commit 2>/dev/null)" != $(RELEASE_2_1_COMMIT) ] || \
			! test -f $(RELEASE_2_1_DIR)/build/usedom_acl_2x2/final/final.def; then \
		rm -rf $(RELEASE_2_1_DIR) && \
		$(call release_build,$(RELEASE_2_1_COMMIT),$(RELEASE_2_1_DIR),$(RELEASE_2_1_DIR)/build,$(RELEASE_THREADS),usedom_acl usedom_acl_2x2); \
	fi

# global routing alone, to judge a layout before detailed routing
grt: cts
	$(PNR_FLOW) grt

# fill, the final report and the stream of the routed level
finish: route
	$(call pnr_stamp,finish,eco,)
	$(PNR_FLOW) finish

# The stock flow streams a level again on every call, with new dates, so
# the routed files are copied only where their content changed. A top's
# stream and the sign-off runs that judged a level's stream then stay valid.
# The router's extraction spreads a wire's coupling along it where sign-off's
# puts it at the far end of each piece, so it read long coupled wires up to
# 100 ps faster (Parasitics and port reference correlation). The level's
# parasitics are therefore extracted again in openroad, as sign-off does.
final: $(if $(filter $(PNR_TOPS),$(LEVEL)),sensor-eco,finish)
	mkdir -p $(PNR_DIR)/final
	cmp -s $(FINAL_RESULTS)/6_final.def $(PNR_DIR)/final/final.def || \
		{ cp $(FINAL_RESULTS)/6_final.def $(PNR_DIR)/final/final.def && rm -f $(PNR_DIR)/final/final.spef; }
	cmp -s $(FINAL_RESULTS)/6_final.v $(PNR_DIR)/final/final.v || cp $(FINAL_RESULTS)/6_final.v $(PNR_DIR)/final/final.v
	python3 scripts/base_compare.py --same $(FINAL_RESULTS)/6_final.gds $(PNR_DIR)/final/final.gds || \
		cp $(FINAL_RESULTS)/6_final.gds $(PNR_DIR)/final/final.gds
	test -f $(PNR_DIR)/final/final.spef || \
		$(PNR_FLOW) $(FINAL_VARIANT) run OPENROAD_EXE=$(shell command -v openroad) \
			RUN_SCRIPT=$(CURDIR)/flow/extraction.tcl RUN_LOG_NAME_STEM=6_extraction \
			EXTRACTION_DEF=$(PNR_DIR)/final/final.def EXTRACTION_SPEF=$(PNR_DIR)/final/final.spef

# Release 2.2 is a metal-only patch of both tops on their release 2.1
# databases. The patch moves pins of the base onto spare cells, routes the
# touched nets again and writes the fill stage's database of its own
# variant, which the stock final report and stream then take.
PATCH_RESULTS_DIR = $(PNR_DIR)/orfs/results/asap7/$(LEVEL)
PATCH_LOGS_DIR = $(PNR_DIR)/orfs/logs/asap7/$(LEVEL)
PATCH_VARIANT = patch_2_2
PATCH_TABLE = flow/patch_2_2.tcl
PATCH_BASE = $(RELEASE_2_1_DIR)/build/$(LEVEL)/orfs/results/asap7/$(LEVEL)/base/6_final.odb
PATCH_RESULTS = $(PATCH_RESULTS_DIR)/$(PATCH_VARIANT)
PATCH_LOGS = $(PATCH_LOGS_DIR)/$(PATCH_VARIANT)
PATCH_INPUTS = $(PATCH_BASE) flow/metal_eco.tcl $(PATCH_TABLE) flow/route_layers.tcl $(PNR_SDC) \
	flow/common/asap7.mk flow/$(LEVEL)/config.mk $(PNR_BLOCKS_$(LEVEL)) $(PNR_INPUTS_finish)

# the release 2.2 layout of the level, the start of release 2.2.1
RELEASE_2_2_LAYOUT = $(PNR_BUILD)/release_2_2/$(LEVEL)/final

patch: release-2-1 slice-views
	$(MAKE) --no-print-directory netlist LEVEL=usedom_acl
	mkdir -p $(PNR_STAMPS)
	cat $(PATCH_INPUTS) | sha256sum > $(PNR_STAMPS)/patch.new
	if ! cmp -s $(PNR_STAMPS)/patch.new $(PNR_STAMPS)/patch || ! test -f $(PATCH_RESULTS)/6_final.gds; then \
		rm -rf $(PATCH_RESULTS) $(PATCH_LOGS) && mkdir -p $(PATCH_RESULTS) && \
		$(PNR_FLOW) FLOW_VARIANT=$(PATCH_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_patch \
			PATCH_BASE_ODB=$(PATCH_BASE) PATCH_TABLE=$(CURDIR)/$(PATCH_TABLE) && \
		cp $(PNR_SDC) $(PATCH_RESULTS)/6_1_fill.sdc && \
		$(PNR_FLOW) FLOW_VARIANT=$(PATCH_VARIANT) do-6_report do-gds || exit 1; \
	fi
	mv $(PNR_STAMPS)/patch.new $(PNR_STAMPS)/patch
	mkdir -p $(RELEASE_2_2_LAYOUT)
	for kind in def v; do \
		cmp -s $(PATCH_RESULTS)/6_final.$$kind $(RELEASE_2_2_LAYOUT)/final.$$kind || \
			cp $(PATCH_RESULTS)/6_final.$$kind $(RELEASE_2_2_LAYOUT)/final.$$kind; \
	done
	python3 scripts/base_compare.py --same $(PATCH_RESULTS)/6_final.gds $(RELEASE_2_2_LAYOUT)/final.gds || \
		cp $(PATCH_RESULTS)/6_final.gds $(RELEASE_2_2_LAYOUT)/final.gds

# Release 2.2.1 mends hold at the sensor's code and VALID pins for a launch
# at 0 ns by the routed ECO on the release 2.2 databases: the repair adds
# hold buffers where the fast view misses, no cell of the start moves, and
# the stock final report and stream follow. The ECO's rounds run in a
# results folder of their own, which holds the start as the fill stage.
SENSOR_ECO_VARIANT = eco_2_2_1
SENSOR_ECO_RESULTS = $(PATCH_RESULTS_DIR)/$(SENSOR_ECO_VARIANT)
SENSOR_ECO_INPUTS = $(PATCH_RESULTS)/6_final.odb tools/eco.mk tools/eco_repair.tcl flow/routed_eco.tcl \
	flow/extraction.tcl flow/route_layers.tcl $(PNR_SDC) flow/common/asap7.mk flow/$(LEVEL)/config.mk \
	$(PNR_BLOCKS_$(LEVEL)) $(PNR_INPUTS_finish) $(wildcard views/tvsensor_*.lib)

sensor-eco: patch
	cat $(SENSOR_ECO_INPUTS) | sha256sum > $(PNR_STAMPS)/sensor_eco.new
	if ! cmp -s $(PNR_STAMPS)/sensor_eco.new $(PNR_STAMPS)/sensor_eco || ! test -f $(SENSOR_ECO_RESULTS)/6_final.gds; then \
		rm -rf $(SENSOR_ECO_RESULTS) $(PATCH_LOGS_DIR)/$(SENSOR_ECO_VARIANT) && mkdir -p $(SENSOR_ECO_RESULTS) && \
		cp $(PATCH_RESULTS)/6_final.odb $(SENSOR_ECO_RESULTS)/5_3_fillcell.odb && \
		$(MAKE) --no-print-directory routed-eco LEVEL=$(LEVEL) FLOW_VARIANT=$(SENSOR_ECO_VARIANT) \
			PNR_RESULTS=$(SENSOR_ECO_RESULTS) PNR_LOGS=$(PATCH_LOGS_DIR)/$(SENSOR_ECO_VARIANT) \
			ECO_DIR=$(PNR_DIR)/$(SENSOR_ECO_VARIANT) && \
		cp $(SENSOR_ECO_RESULTS)/5_4_eco.odb $(SENSOR_ECO_RESULTS)/6_1_fill.odb && \
		cp $(PNR_SDC) $(SENSOR_ECO_RESULTS)/6_1_fill.sdc && \
		$(PNR_FLOW) FLOW_VARIANT=$(SENSOR_ECO_VARIANT) do-6_report do-gds || exit 1; \
	fi
	mv $(PNR_STAMPS)/sensor_eco.new $(PNR_STAMPS)/sensor_eco

FINAL_RESULTS = $(if $(filter $(PNR_TOPS),$(LEVEL)),$(SENSOR_ECO_RESULTS),$(PNR_RESULTS))
FINAL_VARIANT = $(if $(filter $(PNR_TOPS),$(LEVEL)),FLOW_VARIANT=$(SENSOR_ECO_VARIANT))

# One session a corner, since a view written with several loaded takes the
# slow clock-to-output. VIEW_SOURCE picks the database (3_place for the
# placed views in abstract/).
VIEW_SOURCE ?= 6_final
VIEW_DIR ?= $(PNR_DIR)/views

VIEW_INPUTS = $(if $(filter 6_final,$(VIEW_SOURCE)),$(PNR_DIR)/final/final.def $(PNR_DIR)/final/final.spef,$(PNR_RESULTS)/3_place.odb) \
	$(wildcard $(VIEW_SPEF_DIR)/*.spef) flow/abstract.tcl $(PNR_SDC) $(PNR_BUDGETS)

views: $(if $(filter 6_final,$(VIEW_SOURCE)),final,place)
	mkdir -p $(VIEW_DIR)
	cat $(VIEW_INPUTS) | sha256sum > $(VIEW_DIR)/inputs.new
	if ! cmp -s $(VIEW_DIR)/inputs.new $(VIEW_DIR)/inputs || ! test -f $(VIEW_DIR)/$(PNR_DESIGN)_fast.lib; then \
		for corner in slow typ fast; do \
			$(PNR_FLOW) $(if $(filter 6_final,$(VIEW_SOURCE)),$(FINAL_VARIANT)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
				RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_SOURCE=$(VIEW_SOURCE) ABSTRACT_DIR=$(VIEW_DIR) \
				CHECK_SDC_FILE=$(PNR_SDC) VIEW_SPEF=$(if $(filter 6_final,$(VIEW_SOURCE)),$(PNR_DIR)/final/final.spef) || exit 1; \
		done; \
	fi
	mv $(VIEW_DIR)/inputs.new $(VIEW_DIR)/inputs

# the top reads the slice's views, brought up to date first
slice-views:
	$(MAKE) --no-print-directory views LEVEL=acl_slice

abstract:
	$(MAKE) --no-print-directory views LEVEL=$(LEVEL) VIEW_SOURCE=3_place VIEW_DIR=$(PNR_DIR)/abstract

# one call writes all four files
$(foreach corner,slow typ fast,$(PNR_BUILD)/acl_slice/views/acl_slice_$(corner)%lib) $(PNR_BUILD)/acl_slice/views/acl_slice%lef:
	$(MAKE) --no-print-directory views LEVEL=acl_slice

$(foreach corner,slow typ fast,$(PNR_BUILD)/acl_slice/abstract/acl_slice_$(corner)%lib) $(PNR_BUILD)/acl_slice/abstract/acl_slice%lef:
	$(MAKE) --no-print-directory abstract LEVEL=acl_slice

# the router cannot draw, so the picture comes from openroad
PICTURE_WIDTH_acl_slice = 1000
PICTURE_WIDTH_usedom_acl = 1800
PICTURE_WIDTH_usedom_acl_2x2 = 1000
PICTURE_STAGE ?= final/final.def

layout-picture:
	QT_QPA_PLATFORM=offscreen $(PNR_FLOW) run OPENROAD_EXE=$(shell command -v openroad) \
		RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture \
		PICTURE_DEF=$(PNR_DIR)/$(PICTURE_STAGE) PICTURE_PNG=$(CURDIR)/doc/images/$(LEVEL).png \
		PICTURE_WIDTH=$(PICTURE_WIDTH_$(LEVEL))
