# tool-specific rules live in tools/, flow steps in flow/
BUILD ?= build
LEVEL ?= acl_slice
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: all ci test model-test signoff-quick early layout-check

all: ci

-include tools/*.mk
-include flow/*.mk

# the landing checks, in order of cost
ci: model-test signoff-quick sensor-bench sensor-bench-old sensor-mutants
	$(MAKE) --no-print-directory place LEVEL=acl_slice
	$(MAKE) --no-print-directory check-floorplan LEVEL=acl_slice
	$(MAKE) --no-print-directory equiv-placed LEVEL=acl_slice
	$(MAKE) --no-print-directory synth LEVEL=usedom_acl
	$(MAKE) --no-print-directory place LEVEL=usedom_acl_2x2
	$(MAKE) --no-print-directory check-floorplan LEVEL=usedom_acl_2x2
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory layout-check

# the slice through the whole flow against its RTL, release 1.3 rebuilt
# from its commit and held to its checksums, release 2.1 rebuilt and held
# to the checksums of releases 2.0 and 2.1, its patch in the routing layers
# held to the checksums of release 2.2, and the hold ECO of both tops
layout-check:
	$(MAKE) --no-print-directory equiv-routed LEVEL=acl_slice
	$(MAKE) --no-print-directory release-compare
	$(MAKE) --no-print-directory release-2-0-compare
	$(MAKE) --no-print-directory release-2-1-compare
	$(MAKE) --no-print-directory final LEVEL=usedom_acl
	$(MAKE) --no-print-directory final LEVEL=usedom_acl_2x2
	$(MAKE) --no-print-directory release-2-2-compare LEVEL=usedom_acl
	$(MAKE) --no-print-directory release-2-2-compare LEVEL=usedom_acl_2x2
	$(MAKE) --no-print-directory mask-diff LEVEL=usedom_acl
	$(MAKE) --no-print-directory mask-diff LEVEL=usedom_acl_2x2

test: ci

model-test:
	python3 -m pytest -q tests

# bench, coverage and mutants on every level; the slice is tested where it stands
signoff-quick:
	$(SIGNOFF) run signoff/acl_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/quick_acl_slice
	$(SIGNOFF) run signoff/usedom_acl.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/quick_usedom_acl
	$(SIGNOFF) run signoff/usedom_acl_2x2.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/quick_usedom_acl_2x2

# constraints and taps before routing: the slice and the derivative as placed,
# the strip as synthesized
early:
	$(SIGNOFF) run signoff/acl_slice.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/acl_slice/place/placed.def --out $(BUILD)/signoff/early_acl_slice
	$(SIGNOFF) run signoff/usedom_acl.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/usedom_acl/synth/synth.v --out $(BUILD)/signoff/early_usedom_acl
	$(SIGNOFF) run signoff/usedom_acl_2x2.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/usedom_acl_2x2/place/placed.def --out $(BUILD)/signoff/early_usedom_acl_2x2
