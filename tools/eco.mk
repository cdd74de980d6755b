# The routed ECO repairs on the level's own extraction, which openroad
# writes exactly as sign-off does. The router and openroad share no
# database, so each round's layout goes to openroad as DEF, and the router
# carries its own database from round to round. Of the rounds read, the
# one with the most setup slack that meets hold and every limit is kept,
# since a round's repair can lose setup where its rerouted nets run.
ECO_DIR = $(PNR_DIR)/eco
ECO_EXTRACTOR = $(shell command -v openroad)

.PHONY: routed-eco

routed-eco:
	test -f $(PNR_RESULTS)/5_3_fillcell.odb
	rm -rf $(ECO_DIR) $(PNR_RESULTS)/5_4_eco.odb $(PNR_LOGS)/5_4_eco*
	mkdir -p $(ECO_DIR)
	cp $(PNR_RESULTS)/5_3_fillcell.odb $(ECO_DIR)/round_0.odb
	printf 'round\tsetup_ss\thold_ff\tslew\tcap\tfanout\taction\tadded\tresized\trerouted\tminutes\n' > $(ECO_DIR)/rounds.txt
	$(PNR_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=5_4_eco_def \
		ODB_FILE=$(ECO_DIR)/round_0.odb DEF_FILE=$(ECO_DIR)/round_0.def
	round=0; \
	while :; do \
		began=$$(date +%s); \
		$(PNR_FLOW) run OPENROAD_EXE=$(ECO_EXTRACTOR) RUN_SCRIPT=$(CURDIR)/flow/extraction.tcl \
			RUN_LOG_NAME_STEM=5_4_eco_extraction_$$round \
			EXTRACTION_DEF=$(ECO_DIR)/round_$$round.def EXTRACTION_SPEF=$(ECO_DIR)/round_$$round.spef || exit 1; \
		$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/routed_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round \
			ECO_DIR=$(ECO_DIR) ECO_ROUND=$$round ECO_BEGAN=$$began \
			ECO_REPAIR_TCL=$(CURDIR)/tools/eco_repair.tcl || exit 1; \
		test -f $(ECO_DIR)/round_$$((round + 1)).odb || break; \
		round=$$((round + 1)); \
	done; \
	best=$$(awk -F'\t' 'NR > 1 && $$3 >= 0 && $$4 + $$5 + $$6 == 0 && (best == "" || $$2 > setup) { best = $$1; setup = $$2 } \
		END { print (best == "" ? "none" : best) }' $(ECO_DIR)/rounds.txt); \
	column -t $(ECO_DIR)/rounds.txt; \
	if [ "$$best" = none ]; then echo "routed ECO: FAIL, no round meets hold and the limits"; exit 1; fi; \
	echo "routed ECO: round $$best kept"; \
	cp $(ECO_DIR)/round_$$best.odb $(PNR_RESULTS)/5_4_eco.odb
