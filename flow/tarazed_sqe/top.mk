# views of the top's blocks: the partitions' own abstracts once their flow has written them, placeholders until then
TOP_PLACEHOLDERS := build/tarazed_sqe/abstracts
SLICE_VIEWS ?= build/sqe_slice/views
COPY_VIEWS ?= build/sqe_copy/views
SLICE_LEF = $(firstword $(wildcard $(SLICE_VIEWS)/sqe_slice.lef) $(TOP_PLACEHOLDERS)/sqe_slice.lef)
COPY_LEF = $(firstword $(wildcard $(COPY_VIEWS)/sqe_copy.lef) $(TOP_PLACEHOLDERS)/sqe_copy.lef)
SLICE_LIB = $(firstword $(wildcard $(SLICE_VIEWS)/sqe_slice_slow.lib) $(TOP_PLACEHOLDERS)/sqe_slice.lib)
COPY_LIB = $(firstword $(wildcard $(COPY_VIEWS)/sqe_copy_slow.lib) $(TOP_PLACEHOLDERS)/sqe_copy.lib)

# the top's stream takes the partitions' streams; the sensor is a black box whose layout the chip adds
STREAM_GDS_tarazed_sqe = $(SLICE_VIEWS)/sqe_slice.gds $(COPY_VIEWS)/sqe_copy.gds
GDS_EMPTY_tarazed_sqe = (fakeram.*|tsense)

MACROS_tarazed_sqe = fakeram7_256x32 tsense sqe_slice sqe_copy
MACRO_LEFS_tarazed_sqe = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef views/tsense/tsense.lef $(SLICE_LEF) $(COPY_LEF)
MACRO_LIBS_tarazed_sqe = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib views/tsense/tsense_ss.lib $(SLICE_LIB) $(COPY_LIB)

# placeholder abstracts at the size of the partition's own floorplan (the plan's until that exists), with the
# plan's pin edges; their timing stubs give each pin the partition's share of the period (35%, and about
# 260 ps on the east pins), and their power is 1.6 W/mm2 of their area, for a first static drop of the grid
PLACEHOLDER = python3 scripts/placeholder_abstract.py --package rtl/common/sqe_pkg.sv
$(TOP_PLACEHOLDERS)/sqe_slice.lef: scripts/placeholder_abstract.py rtl/slice/sqe_slice.sv flow/tarazed_sqe/top.mk \
		$(wildcard build/sqe_slice/2_floorplan.def)
	@mkdir -p $(dir $@)
	$(PLACEHOLDER) --module sqe_slice --width 80.028 --height 120.15 --size-from build/sqe_slice/2_floorplan.def \
		--side 'dop_*,cpl_*=east' --side '*=south' --inside-for 'dop_*=260' --inside-for 'cpl_*=260' --power-density 1.6 \
		-o $@ --liberty $(TOP_PLACEHOLDERS)/sqe_slice.lib rtl/slice/sqe_slice.sv
$(TOP_PLACEHOLDERS)/sqe_copy.lef: scripts/placeholder_abstract.py rtl/copy/sqe_copy.sv flow/tarazed_sqe/top.mk \
		$(wildcard build/sqe_copy/2_floorplan.def)
	@mkdir -p $(dir $@)
	$(PLACEHOLDER) --module sqe_copy --width 243.0 --height 122.04 --size-from build/sqe_copy/2_floorplan.def \
		--side 'cpi_*,cpo_*=east' --side 'clk=north:0.45-0.55' --side 'req_*,op_*,opc_*,wake,list_free=north' --side '*=west:0-0.4' \
		--power-density 1.6 \
		-o $@ --liberty $(TOP_PLACEHOLDERS)/sqe_copy.lib rtl/copy/sqe_copy.sv
$(TOP_PLACEHOLDERS)/sqe_slice.lib: $(TOP_PLACEHOLDERS)/sqe_slice.lef
$(TOP_PLACEHOLDERS)/sqe_copy.lib: $(TOP_PLACEHOLDERS)/sqe_copy.lef

.PHONY: top-views tarazed_sqe-floorplan-check tarazed_sqe-route-check floorplan-check-bad tarazed_sqe-power-sources
top-views: $(TOP_PLACEHOLDERS)/sqe_slice.lef $(TOP_PLACEHOLDERS)/sqe_copy.lef
build/tarazed_sqe/synth.hash: $(TOP_PLACEHOLDERS)/sqe_slice.lef $(TOP_PLACEHOLDERS)/sqe_copy.lef

# the blocks' abstracts and timing views are inputs of every stage of the top, so that a new partition layout
# or sensor view reruns it
build/tarazed_sqe/floorplan.hash: $(MACRO_LEFS_tarazed_sqe) $(MACRO_LIBS_tarazed_sqe)
$(foreach stage,place cts route eco final,build/tarazed_sqe/$(stage).hash): $(MACRO_LIBS_tarazed_sqe)

# the placed top against the floorplan and scan targets; the routed one also against the clock zone's wires
# and with stitched chains
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py
TOP_CHECK_VIEWS = --lef $(SLICE_LEF) --lef $(COPY_LEF) $(if $(wildcard build/sqe_copy/3_place.def),--copy-def build/sqe_copy/3_place.def)
tarazed_sqe-floorplan-check: build/tarazed_sqe/3_place.odb
	$(FLOORPLAN_CHECK) --level tarazed_sqe --def build/tarazed_sqe/3_place.def $(TOP_CHECK_VIEWS)
tarazed_sqe-route-check: build/tarazed_sqe/5_route.odb
	$(FLOORPLAN_CHECK) --level tarazed_sqe --def build/tarazed_sqe/5_route.def $(TOP_CHECK_VIEWS) --stitched

# the placed partitions against theirs; placement comes before the tree and repair, whose growth the
# utilization figure adds
.PHONY: sqe_slice-floorplan-check sqe_copy-floorplan-check
sqe_slice-floorplan-check: build/sqe_slice/3_place.odb
	$(FLOORPLAN_CHECK) --level sqe_slice --def build/sqe_slice/3_place.def --growth 1.15
sqe_copy-floorplan-check: build/sqe_copy/3_place.odb
	$(FLOORPLAN_CHECK) --level sqe_copy --def build/sqe_copy/3_place.def --growth 1.15

# the check must fail on a floorplan that breaks its targets
floorplan-check-bad:
	@if $(FLOORPLAN_CHECK) --level tarazed_sqe --def tests/cases/floorplan_bad/top.def \
		--lef tests/cases/floorplan_bad/partitions.lef --settings tests/cases/floorplan_bad/setup.tcl --stitched; then \
		echo "floorplan check passed a bad floorplan"; exit 1; else echo "floorplan check failed the bad floorplan, as it must"; fi

# feed points of the supply bumps for static IR, from the top's floorplan
tarazed_sqe-power-sources: build/tarazed_sqe/2_floorplan.odb
	python3 scripts/bump_sources.py build/tarazed_sqe/2_floorplan.def -o signoff/tarazed_sqe.power.toml
