# rail ends and clock cells of a final top against the grid's via stacks,
# the derivative's where it is the level and the strip's otherwise
.PHONY: check-rail-ends

RAIL_ENDS_TOP = $(if $(filter usedom_acl_2x2,$(LEVEL)),usedom_acl_2x2,usedom_acl)

check-rail-ends:
	python3 scripts/check_rail_ends.py --layout $(abspath $(BUILD))/$(RAIL_ENDS_TOP)/final/final.def \
		--lef $(SLICE_VIEWS)/acl_slice.lef --lef views/tvsensor.lef
