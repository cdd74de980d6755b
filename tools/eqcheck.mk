EQCHECK_NETLIST ?= $(BUILD)/$(LEVEL)/synth/synth.v
EQCHECK_DIR = $(BUILD)/eqcheck/$(LEVEL)
EQCHECK_LIBS = $(foreach vt,RVT LVT SLVT,\
	$(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(SYNTH_MACROS_$(LEVEL))

.PHONY: eqcheck

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with every input copied into in/.
# Scan outputs come off both sides because only the stitched netlist drives them.
eqcheck: $(EQCHECK_NETLIST) $(BUILD)/$(LEVEL)/synth/synth.v tools/eqcheck_$(LEVEL).yaml
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in/lib
	gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --blackbox ,$(SYNTH_BOXES_$(LEVEL))) \
		--remove-port scan_out \
		--findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(SYNTH_FILES_$(LEVEL)) \
		> $(EQCHECK_DIR)/ref.log 2>&1 || { cat $(EQCHECK_DIR)/ref.log; exit 1; }
	perl -0pe 's/(module\s+$(LEVEL)\s*\([^;]*?),\s*scan_out\b/$$1/; s/\boutput(\s+\[[^\]]*\])?\s+scan_out\s*;/wire$$1 scan_out;/' \
		$(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/net.v
	cp -r $(BUILD)/$(LEVEL)/synth/stages $(EQCHECK_DIR)/in/stages
	for lib in $(EQCHECK_LIBS); do gunzip -c -f $$lib > $(EQCHECK_DIR)/in/lib/$$(basename $$lib .gz); done
	cp tools/eqcheck_$(LEVEL).yaml $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h Verdict run.log; exit $$status
