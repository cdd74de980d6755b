# the size table of the plan, regenerated from the synthesized netlists
.PHONY: floorplan-table check-floorplan spares-table

floorplan-table:
	python3 floorplan/floorplan.py --table doc/floorplan_sizes.rst \
		--slice-netlist $(BUILD)/acl_slice/synth/synth.v --top-netlist $(BUILD)/usedom_acl/synth/synth.v

# the placed level and its settings against the floorplan and scan targets
FLOORPLAN_BUILD = $(abspath $(BUILD))
CHECK_INPUTS_usedom_acl = --lef $(SLICE_VIEWS)/acl_slice.lef --lef views/tvsensor.lef \
	--slice-def $(FLOORPLAN_BUILD)/acl_slice/place/placed.def
# the derivative keeps the strip's pin order along each edge
CHECK_INPUTS_usedom_acl_2x2 = $(CHECK_INPUTS_usedom_acl) --strip-pins flow/usedom_acl/pins.tcl

check-floorplan:
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(FLOORPLAN_BUILD)/$(LEVEL)/place/placed.def \
		--numbers $(FLOORPLAN_BUILD)/$(LEVEL)/floorplan/floorplan.tcl --config flow/$(LEVEL)/config.mk \
		$(CHECK_INPUTS_$(LEVEL))

# the spare islands of the three routed levels, for the integration notes
spares-table:
	python3 scripts/spares_table.py --out doc/spare_cells.rst \
		--layout acl_slice=$(FLOORPLAN_BUILD)/acl_slice/final/final.def \
		--layout usedom_acl=$(FLOORPLAN_BUILD)/usedom_acl/final/final.def \
		--layout usedom_acl_2x2=$(FLOORPLAN_BUILD)/usedom_acl_2x2/final/final.def \
		--lef $(SLICE_VIEWS)/acl_slice.lef --lef views/tvsensor.lef
