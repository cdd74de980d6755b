# rail ends and clock cells of the final top against the grid's via stacks
.PHONY: check-rail-ends

check-rail-ends:
	python3 scripts/check_rail_ends.py --layout $(abspath $(BUILD))/usedom_acl/final/final.def \
		--lef $(SLICE_VIEWS)/acl_slice.lef --lef views/tvsensor.lef
