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

# sensor bench: a core reset cut into a settings transfer at phases swept in
# 0.4 ns steps, judged on the end state at the sensor (and on the current RTL
# on the wait after the reset and on how soon later settings reach the
# sensor), in Poppy since a whole sweep takes seconds
SENSOR_DIR := $(BUILD)/sensor_bench
SENSOR_TOP := usedom_acl_sensor_tb
SENSOR_TB := tb/tvsensor_env_pkg.sv tb/tvsensor_model.sv tb/usedom_acl_sensor_tb.sv
SENSOR_POPPY := poppy sim --seed 1 --threads 1 --build-threads 1 --top $(SENSOR_TOP)

# runs as scenario/core period in ns/sensor clock in MHz/core reset cycles
SENSOR_PAIRS := 0.8/125 0.8/70 0.8/60 0.8/50 0.8/25 0.8/10 1.0/125 1.0/55 1.0/25
SENSOR_MAIN_RUNS := $(foreach pair,$(SENSOR_PAIRS),main/$(pair)/8)
SENSOR_LONG_RUNS := main/0.8/125/20 main/0.8/125/100 main/0.8/70/20 main/0.8/50/20 main/0.8/50/50 \
  main/0.8/10/100 main/1.0/125/100 main/1.0/55/20 main/1.0/25/50
SENSOR_OTHER_RUNS := $(foreach scenario,sensor_reset clock_stop axi_reset latency,$(foreach pair,$(SENSOR_PAIRS),$(scenario)/$(pair)/8))
SENSOR_RUNS := $(SENSOR_MAIN_RUNS) $(SENSOR_LONG_RUNS) $(SENSOR_OTHER_RUNS)

# earlier releases, by commit
SENSOR_OLD := r21 r13
SENSOR_COMMIT_r21 := 107cd82
SENSOR_COMMIT_r13 := e6c820d

# Runs side by side, at most BENCH_JOBS at once: $(1) file list, $(2) runs,
# $(3) plusargs for all, $(4) folder. Each run leaves its log and a status
# file with the exit code and milliseconds.
define sensor_runs
mkdir -p $(4); \
printf '%s\n' $(2) | xargs -P $(BENCH_JOBS) -I RUN sh -c ' \
  set -- $$(echo RUN | tr / " "); name=$$1-$$2-$$3-$$4; start=$$(date +%s%N); \
  $(SENSOR_POPPY) -f $(1) +scenario=$$1 +period_ns=$$2 +sensor_mhz=$$3 +reset_cycles=$$4 $(3) > $(4)/$$name.log 2>&1; \
  echo $$? $$(( ($$(date +%s%N) - start) / 1000000 )) > $(4)/$$name.status';
endef

# One row a run. A run passes only when the simulator exited 0 and the log
# ends in BENCH PASS; a log that ends otherwise is marked broken.
define sensor_table
{ printf '%-13s %5s %6s %6s %7s %7s %6s %5s %7s %5s %6s %-7s %8s\n' scenario core_ns sensor reset phases failed early late fewest most three result ms; \
for run in $(2); do \
  name=$$(echo $$run | tr / -); log=$(1)/$$name.log; \
  set -- $$(echo $$run | tr / ' ') $$(cat $(1)/$$name.status 2>/dev/null || echo missing 0); \
  last=$$(grep -v '^$$' $$log 2>/dev/null | tail -1); \
  case "$$last" in "BENCH PASS") result=pass ;; "BENCH FAIL"*) result=FAIL ;; *) result=broken ;; esac; \
  if [ "$$5" != 0 ] || grep -q '^ERROR' $$log; then result=broken; fi; \
  figures=$$(sed -n 's/^FIGURE phases \([0-9]*\) failed \([0-9]*\).*/\1 \2/p' $$log); \
  wait=$$(sed -n 's/^FIGURE wait requests [0-9]* early \([0-9]*\) fewest_edges \([0-9]*\) three_after_rise \([0-9]*\) .* late \([0-9]*\) most_edges \([0-9]*\)$$/\1 \4 \2 \5 \3/p' $$log); \
  printf '%-13s %5s %6s %6s %7s %7s %6s %5s %7s %5s %6s %-7s %8s\n' $$1 $$2 $$3 $$4 $${figures:-- -} $${wait:-- - - - -} $$result $$6; \
done; } > $(3)
endef

.PHONY: sensor-bench sensor-bench-old

$(SENSOR_DIR)/new/sensor_bench.f: $(BENCH_RTL) $(BENCH_MODELS) $(SENSOR_TB)
	@mkdir -p $(SENSOR_DIR)/new
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(SENSOR_TB) > $@

# every scenario on the current RTL, wait judged, every run must pass
sensor-bench: $(SENSOR_DIR)/new/sensor_bench.f
	@rm -rf $(SENSOR_DIR)/new/runs
	@start=$$(date +%s); \
	$(call sensor_runs,$<,$(SENSOR_RUNS),+judge_wait,$(SENSOR_DIR)/new/runs) \
	$(call sensor_table,$(SENSOR_DIR)/new/runs,$(SENSOR_RUNS),$(SENSOR_DIR)/new/table.txt); \
	cat $(SENSOR_DIR)/new/table.txt; \
	printf 'all runs %d s\n' $$(( $$(date +%s) - start )); \
	awk 'NR > 1 && $$12 != "pass" { bad++ } END { exit bad > 0 }' $(SENSOR_DIR)/new/table.txt

# The main scenario on each earlier release, wait not judged. It must pass
# at 125 MHz and fail at 50, 25 and 10 MHz with the core at 0.8 ns and at
# 25 MHz with the core at 1.0 ns; the pairs between are recorded.
sensor-bench-old: $(SENSOR_TB)
	@start=$$(date +%s); \
	for release in $(SENSOR_OLD); do \
	  folder=$(SENSOR_DIR)/$$release; export folder; \
	  rm -rf $$folder && mkdir -p $$folder/src; \
	  case $$release in r21) commit=$(SENSOR_COMMIT_r21) ;; r13) commit=$(SENSOR_COMMIT_r13) ;; esac; \
	  git -C $(CURDIR) archive $$commit rtl models | tar -x -C $$folder/src || exit 1; \
	  { ls $$folder/src/rtl/acl_pkg.sv; ls $$folder/src/rtl/*.sv | grep -v '/acl_pkg.sv$$'; \
	    printf '%s\n' $(addprefix $$folder/src/,$(BENCH_MODELS)) $(addprefix $(CURDIR)/,$(SENSOR_TB)); } > $$folder/sensor_bench.f; \
	  $(call sensor_runs,$$folder/sensor_bench.f,$(SENSOR_MAIN_RUNS),,$$folder/runs) \
	  $(call sensor_table,$$folder/runs,$(SENSOR_MAIN_RUNS),$$folder/table.txt); \
	  echo "release $$release, commit $$commit"; cat $$folder/table.txt; \
	done; \
	printf 'all runs %d s\n' $$(( $$(date +%s) - start )); \
	{ printf '%-5s %6s' core_ns sensor; for release in $(SENSOR_OLD); do printf ' %14s' "$$release"; done; printf '\n'; \
	  for pair in $(SENSOR_PAIRS); do \
	    printf '%-5s %6s' $$(echo $$pair | tr / ' '); \
	    for release in $(SENSOR_OLD); do \
	      printf ' %14s' "$$(awk -v core=$${pair%/*} -v sensor=$${pair#*/} '$$2 == core && $$3 == sensor { print $$6 " of " $$5 }' $(SENSOR_DIR)/$$release/table.txt)"; \
	    done; printf '\n'; \
	  done; } > $(SENSOR_DIR)/old_phases.txt; \
	cat $(SENSOR_DIR)/old_phases.txt; \
	bad=0; \
	for release in $(SENSOR_OLD); do \
	  awk 'NR > 1 && $$12 == "broken" { print FILENAME ": broken run " $$0; bad++ } \
	    NR > 1 && $$3 == 125 && $$12 != "pass" { print FILENAME ": 125 MHz must pass: " $$0; bad++ } \
	    NR > 1 && ($$2 $$3 == "0.850" || $$2 $$3 == "0.825" || $$2 $$3 == "0.810" || $$2 $$3 == "1.025") && !($$12 == "FAIL" && $$6 > 0) \
	      { print FILENAME ": expected failing phases: " $$0; bad++ } \
	    END { exit bad > 0 }' $(SENSOR_DIR)/$$release/table.txt || bad=1; \
	done; \
	exit $$bad

# hand mutants of the wait after a core reset, each through short sensor bench runs
.PHONY: sensor-mutants
sensor-mutants:
	python3 tools/sensor_mutants.py $(BUILD) $(BENCH_JOBS)
