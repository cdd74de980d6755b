# testbench runs of both levels in Verilator (as sign-off builds them) and in Poppy

BENCH_DIR := $(BUILD)/bench
BENCH_PERIOD_NS := 1.0
BENCH_JOBS := 4

BENCH_RTL := rtl/acl_pkg.sv $(filter-out rtl/acl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := models/fakeram7_64x256.sv models/fakeram7_2048x39.sv models/asap7_cells.sv
BENCH_SENSOR := tb/tvsensor_env_pkg.sv tb/tvsensor_model.sv

# top level, one word a run, commas between plusargs
BENCH_TOP := usedom_acl_tb
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SENSOR) tb/acl_model_pkg.sv tb/usedom_acl_tb.sv
BENCH_RUNS := test=workload test=lookup test=loads,seed=1 test=loads,seed=2 test=ecc test=enable \
  test=sensor test=sensor_reset test=resets test=random_reset test=group_off test=alarm_seen

# slice level
SLICE_BENCH_TOP := acl_slice_tb
SLICE_BENCH_FILES := rtl/acl_pkg.sv rtl/acl_clock_gate.sv rtl/acl_slice.sv rtl/acl_slice_match.sv \
  rtl/acl_slice_priority.sv rtl/acl_slice_rule.sv rtl/acl_sram_64x256.sv models/fakeram7_64x256.sv \
  models/asap7_cells.sv tb/acl_model_pkg.sv tb/acl_slice_tb.sv
SLICE_BENCH_RUNS := test=loads test=lookup test=rules test=priority test=reset test=back_to_back \
  test=workload,seed=1 test=workload,seed=2 test=workload,seed=3 test=workload,seed=4 test=group_off

XCHECK_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SENSOR) tb/usedom_acl_xcheck_tb.sv

.PHONY: bench bench-poppy xcheck xcheck-broken

$(BENCH_DIR)/bench.f: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $@

$(BENCH_DIR)/slice_bench.f: $(SLICE_BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(SLICE_BENCH_FILES) > $@

$(BENCH_DIR)/xcheck.f: $(XCHECK_FILES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(XCHECK_FILES) > $@

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_DIR)/bench.f
	verilator --binary --timing -Wno-fatal --top-module $(BENCH_TOP) -f $< \
	  -Mdir $(BENCH_DIR)/verilator --build-jobs $(BENCH_JOBS) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }

$(BENCH_DIR)/verilator_slice/V$(SLICE_BENCH_TOP): $(BENCH_DIR)/slice_bench.f
	verilator --binary --timing -Wno-fatal --top-module $(SLICE_BENCH_TOP) -f $< \
	  -Mdir $(BENCH_DIR)/verilator_slice --build-jobs $(BENCH_JOBS) > $(BENCH_DIR)/verilator_slice.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/verilator_slice.log; exit 1; }

# One level's runs, as shell text: $(1) level, $(2) simulator, $(3) runs, $(4)
# command up to its plusargs. A run passes only when its last line is BENCH
# PASS. Poppy's exit status counts as well.
define bench_runs
for run in $(3); do \
  log=$(BENCH_DIR)/runs/$(2)-$(1)-$$run.log; \
  seed=$$(echo $$run | tr ',' '\n' | sed -n 's/^seed=//p'); \
  start=$$(date +%s%N); \
  $(4) $$(echo $$run | tr ',' '\n' | sed 's/^/+/') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
  status=$$?; \
  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
  else verdict=FAIL; failed=1; fi; \
  printf '%-6s %-22s %-5s %6d ms  %s\n' $(1) $$run $$verdict $$ms "$$(grep '^FIGURE\|^stimulus digest' $$log | tr '\n' ' ')"; \
done;
endef

POPPY_SIM = poppy sim --seed $${seed:-1} --threads 1 --build-threads $(BENCH_JOBS) --cache $(BENCH_DIR)/poppy_cache

bench: $(BENCH_DIR)/verilator_slice/V$(SLICE_BENCH_TOP) $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/runs
	@failed=0; total_start=$$(date +%s%N); \
	$(call bench_runs,slice,verilator,$(SLICE_BENCH_RUNS),$(BENCH_DIR)/verilator_slice/V$(SLICE_BENCH_TOP)) \
	$(call bench_runs,top,verilator,$(BENCH_RUNS),$(BENCH_DIR)/verilator/V$(BENCH_TOP)) \
	printf 'all runs %d ms\n' $$(( ($$(date +%s%N) - total_start) / 1000000 )); \
	exit $$failed

bench-poppy: $(BENCH_DIR)/slice_bench.f $(BENCH_DIR)/bench.f
	@mkdir -p $(BENCH_DIR)/runs
	@failed=0; \
	$(call bench_runs,slice,poppy,$(SLICE_BENCH_RUNS),$(POPPY_SIM) -f $(BENCH_DIR)/slice_bench.f --top $(SLICE_BENCH_TOP)) \
	$(call bench_runs,top,poppy,$(BENCH_RUNS),$(POPPY_SIM) -f $(BENCH_DIR)/bench.f --top $(BENCH_TOP)) \
	exit $$failed

# four-state run: no control output unknown once reset has acted
xcheck: $(BENCH_DIR)/xcheck.f
	@poppy sim -f $< --top usedom_acl_xcheck_tb --seed 1 --threads 1 --build-threads $(BENCH_JOBS) > $(BENCH_DIR)/xcheck.log 2>&1; \
	status=$$?; tail -3 $(BENCH_DIR)/xcheck.log; \
	last=$$(grep -v '^$$' $(BENCH_DIR)/xcheck.log | tail -1); \
	[ $$status -eq 0 ] && [ "$$last" = "XCHECK PASS" ]

# the same run with the core reset left unapplied, which must fail
xcheck-broken: $(BENCH_DIR)/xcheck.f
	@poppy sim -f $< --top usedom_acl_xcheck_tb --seed 1 --threads 1 --build-threads $(BENCH_JOBS) +skip_reset=core \
	  > $(BENCH_DIR)/xcheck-broken.log 2>&1; \
	tail -3 $(BENCH_DIR)/xcheck-broken.log; \
	! grep -q '^XCHECK PASS' $(BENCH_DIR)/xcheck-broken.log
