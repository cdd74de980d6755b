# testbench runs in Verilator (as sign-off builds them) and in Poppy

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := usedom_acl_tb
BENCH_PERIOD_NS := 1.0
BENCH_JOBS := 4

BENCH_RTL := rtl/acl_pkg.sv $(filter-out rtl/acl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := models/fakeram7_64x256.sv models/fakeram7_2048x39.sv models/asap7_cells.sv
BENCH_SENSOR := tb/tvsensor_env_pkg.sv tb/tvsensor_model.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SENSOR) tb/acl_model_pkg.sv tb/usedom_acl_tb.sv
XCHECK_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SENSOR) tb/usedom_acl_xcheck_tb.sv

# one word a run, commas between plusargs
BENCH_RUNS := test=workload test=lookup test=loads,seed=1 test=loads,seed=2 test=ecc test=enable \
  test=sensor test=sensor_reset,seed=1 test=sensor_reset,seed=2 test=resets test=random_reset,seed=1 \
  test=random_reset,seed=2

.PHONY: bench bench-poppy xcheck xcheck-broken

$(BENCH_DIR)/bench.f: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $@

$(BENCH_DIR)/xcheck.f: $(XCHECK_FILES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(XCHECK_FILES) > $@

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_DIR)/bench.f
	verilator --binary --timing -Wno-fatal --top-module $(BENCH_TOP) -f $< \
	  -Mdir $(BENCH_DIR)/verilator --build-jobs $(BENCH_JOBS) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }

# a run passes only when its last line is BENCH PASS
bench: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/runs
	@failed=0; total_start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/runs/verilator-$$run.log; \
	  start=$$(date +%s%N); \
	  $< $$(echo $$run | tr ',' '\n' | sed 's/^/+/') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-28s %-5s %6d ms  %s\n' $$run $$verdict $$ms "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf 'all runs %d ms\n' $$(( ($$(date +%s%N) - total_start) / 1000000 )); \
	exit $$failed

bench-poppy: $(BENCH_DIR)/bench.f
	@mkdir -p $(BENCH_DIR)/runs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/runs/poppy-$$run.log; \
	  seed=$$(echo $$run | tr ',' '\n' | sed -n 's/^seed=//p'); \
	  start=$$(date +%s%N); \
	  poppy sim -f $(BENCH_DIR)/bench.f --top $(BENCH_TOP) --seed $${seed:-1} --threads 1 --build-threads $(BENCH_JOBS) \
	    $$(echo $$run | tr ',' '\n' | sed 's/^/+/') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-28s %-5s %6d ms  %s\n' $$run $$verdict $$ms "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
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
