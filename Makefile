THREADS ?= 4
# layout threads of each level, fixed, because the router's results follow the thread count
LAYOUT_THREADS_sqe_slice := 4
LAYOUT_THREADS_sqe_copy := 4
LAYOUT_THREADS_tarazed_sqe := 6
BUILD := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR := /opt/signoff

LEVELS := sqe_slice sqe_copy tarazed_sqe
STAGES := synth floorplan place cts route final
.DEFAULT_GOAL := all

# a level's own settings and targets, ahead of the defaults below
-include $(wildcard flow/*/*.mk)

# sources, the package first
RTL_COMMON = rtl/common/sqe_pkg.sv $(filter-out %/sqe_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/mem/*.sv))
RTL_sqe_slice = $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_sqe_copy = $(RTL_COMMON) $(sort $(wildcard rtl/copy/*.sv))
RTL_tarazed_sqe ?= $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))

BENCH_DIR_sqe_slice := tb/slice
BENCH_DIR_sqe_copy := tb/copy
BENCH_DIR_tarazed_sqe := tb/top

# constraints by mode
$(foreach level,$(LEVELS),$(eval SDC_FUNC_$(level) ?= constraints/$(level)_func.sdc))
$(foreach level,$(LEVELS),$(eval SDC_SHIFT_$(level) ?= constraints/$(level)_shift.sdc))

# macros of each level: kit SRAMs by default, views of their own where a level names them
MACROS_sqe_slice := fakeram_256x128 fakeram7_256x32
MACROS_sqe_copy := fakeram_256x128 fakeram7_128x64
MACROS_tarazed_sqe ?= fakeram7_256x32
$(foreach level,$(LEVELS),$(eval MACRO_LEFS_$(level) ?= $(foreach macro,$(MACROS_$(level)),$(PLATFORM_DIR)/lef/$(macro).lef)))
$(foreach level,$(LEVELS),$(eval MACRO_LIBS_$(level) ?= $(foreach macro,$(MACROS_$(level)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)))

# inputs whose registers stay off leaf clock gates: the channel side's ready of the slice, and the
# copy partition's operation ready, which meet enables of port registers
LATE_INPUTS_sqe_slice := dop_ready
LATE_INPUTS_sqe_copy := op_ready opc_valid

# cells that neither synthesis nor repair may use: the kit's congested sizes, flops without a scan twin,
# latches, scan flops before the swap, and flops and clock gates off the RVT base
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* \
	DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL

# slow corner libraries, RVT first
LIBS_SLOW = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))

flow_env = LEVEL=$(1) DESIGN=$(1) STAGE_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	SDC_FILE=$(SDC_FUNC_$(1)) MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" DONT_USE="$(DONT_USE)"

include tools/tools.mk
# the protocol models (make model), outside CI
include formal/model.mk
# the project's own checks: scan shift through the routed netlists, known controls after reset, flat timing
include mk/checks.mk
# release 1.2 was an ECO on the routed top of release 1.1; its steps (mk/eco.mk, eco/) ran at commit 26a0969
# and are no longer part of the build, since the tree holds the RTL of the current release
# hand-off views of every level, with constraints that stand alone
include mk/handoff.mk
include mk/flat.mk

# a stage reruns when the hash of its inputs changes, whatever the files' dates
define write_hash
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# scripts that each layout stage reads
FLOW_floorplan = $(addprefix flow/lib/,setup.tcl macros.tcl pins.tcl scan.tcl grid.tcl floorplan.tcl) \
	$(wildcard flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/grid.tcl)
FLOW_place = $(addprefix flow/lib/,setup.tcl scan.tcl report.tcl place.tcl) $(wildcard flow/$(1)/setup.tcl)
FLOW_cts = $(addprefix flow/lib/,setup.tcl report.tcl clock.tcl) $(wildcard flow/$(1)/setup.tcl flow/$(1)/clock.tcl)
FLOW_route = $(addprefix flow/lib/,setup.tcl report.tcl rework.tcl route.tcl) $(wildcard flow/$(1)/setup.tcl flow/$(1)/clock.tcl)
FLOW_final = $(addprefix flow/lib/,setup.tcl final.tcl views.tcl) $(wildcard flow/$(1)/setup.tcl)
FLOW_eco = $(addprefix flow/lib/,setup.tcl report.tcl rework.tcl eco.tcl) $(wildcard flow/$(1)/setup.tcl flow/$(1)/eco.tcl)

# the stream of a layout: the kit's technology with every LEF of the level, read from anywhere
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the kit's SRAMs have no layout of their own, and a level may name more (black boxes) and add the streams
# of its blocks
$(foreach level,$(LEVELS),$(eval GDS_EMPTY_$(level) ?= fakeram.*))
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# a stage that fails leaves no result that looks finished
.DELETE_ON_ERROR:

.PHONY: FORCE all flow-ci $(foreach level,$(LEVELS),$(level) $(addprefix $(level)-,$(STAGES) eco checks equiv sim clean))

all: sqe_slice sqe_copy

define level_rules
$(1): $(1)-place

$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(BUILD)/$(1)/synth.hash: $$(RTL_$(1)) $$(SDC_FUNC_$(1)) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$$(call write_hash,$$@,$$(filter-out FORCE,$$^),$$(DONT_USE) $$(MACROS_$(1)) $$(LATE_INPUTS_$(1)))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.hash
	$$(call synth_run,$(1))

$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/1_synth.v $$(SDC_FUNC_$(1)) $$(call FLOW_floorplan,$(1)) tools/tools.mk FORCE
	$$(call write_hash,$$@,$$(filter-out FORCE,$$^),$$(DONT_USE) $$(MACROS_$(1)))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	$$(call pnr_run,$(1),floorplan)

$(1)-place: $(BUILD)/$(1)/3_place.odb
$(BUILD)/$(1)/place.hash: $(BUILD)/$(1)/2_floorplan.odb $$(SDC_FUNC_$(1)) $$(call FLOW_place,$(1)) tools/tools.mk FORCE
	$$(call write_hash,$$@,$$(filter-out FORCE,$$^),$$(DONT_USE) $$(MACROS_$(1)))
$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.hash
	$$(call pnr_run,$(1),place)
	@cat $(BUILD)/$(1)/reports/3_place_summary.txt

$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(BUILD)/$(1)/cts.hash: $(BUILD)/$(1)/3_place.odb $$(SDC_FUNC_$(1)) $$(call FLOW_cts,$(1)) tools/tools.mk $(PNR_HOOKS) FORCE
	$$(call write_hash,$$@,$$(filter-out FORCE,$$^),$$(DONT_USE) $$(MACROS_$(1)))
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/cts.hash
	$$(call pnr_run,$(1),clock)
	@cat $(BUILD)/$(1)/reports/4_cts_summary.txt

$(1)-route: $(BUILD)/$(1)/5_route.odb
$(BUILD)/$(1)/route.hash: $(BUILD)/$(1)/4_cts.odb $$(SDC_FUNC_$(1)) $$(call FLOW_route,$(1)) tools/tools.mk $(PNR_HOOKS) FORCE
	$$(call write_hash,$$@,$$(filter-out FORCE,$$^),$$(DONT_USE) $$(MACROS_$(1)))
$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/route.hash
	$$(call pnr_run,$(1),route)
	@cat $(BUILD)/$(1)/reports/5_route_summary.txt

# a round of edits on the routed layout for the last violations (flow/<level>/eco.tcl)
$(1)-eco: $(BUILD)/$(1)/5_1_eco.odb
$(BUILD)/$(1)/eco.hash: $(BUILD)/$(1)/5_route.odb $$(SDC_FUNC_$(1)) $$(call FLOW_eco,$(1)) tools/tools.mk $(PNR_HOOKS) FORCE
	$$(call write_hash,$$@,$$(filter-out FORCE,$$^),$$(DONT_USE) $$(MACROS_$(1)))
$(BUILD)/$(1)/5_1_eco.odb: $(BUILD)/$(1)/eco.hash
	$$(call pnr_run,$(1),eco)
	@cat $(BUILD)/$(1)/reports/5_1_eco_summary.txt

# abstract, timing views at three corners, netlist and stream, from the layout after the ECO stage
$(1)-final: $(BUILD)/$(1)/6_final.odb
$(BUILD)/$(1)/final.hash: $(BUILD)/$(1)/5_1_eco.odb $$(SDC_FUNC_$(1)) $$(call FLOW_final,$(1)) tools/tools.mk FORCE
	$$(call write_hash,$$@,$$(filter-out FORCE,$$^),$$(DONT_USE) $$(MACROS_$(1)))
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/final.hash
	$$(call pnr_run,$(1),final)
	$$(foreach corner,slow typical fast,$$(call view_run,$(1),$$(corner)) &&) true
	sed -e 's|<lef-files>.*</lef-files>|$$(foreach lef,$$(KIT_LEFS) $$(MACRO_LEFS_$(1)),<lef-files>$$(lef)</lef-files>)|' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(BUILD)/$(1)/views/$(1).lyt
	QT_QPA_PLATFORM=offscreen GDS_ALLOW_EMPTY='$$(GDS_EMPTY_$(1))' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/6_final.def \
		-rd in_files="$$(KIT_GDS) $$(STREAM_GDS_$(1))" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(BUILD)/$(1)/views/$(1).lyt -rd out_file=$(BUILD)/$(1)/views/$(1).gds \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/stream.log 2>&1

# constraints, macros and supplies of the placed design, by the router's own reports
$(1)-checks: $(BUILD)/$(1)/3_place.odb
	$$(call pnr_run,$(1),checks)
	@if grep -E '$$(PNR_UNMATCHED)' $(BUILD)/$(1)/checks.log; then echo "$(1): a constraint names nothing"; exit 1; fi
	@echo "$(1): checks passed"

# the last netlist of the flow against the RTL
EQUIV_STAGE_$(1) ?= 3_place
$(1)-equiv: $(BUILD)/$(1)/$$(EQUIV_STAGE_$(1)).odb
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	$$(call equiv_reference,$(1),$(BUILD)/$(1)/equiv/in)
	env $$(call flow_env,$(1)) NETLIST_STAGE=$$(EQUIV_STAGE_$(1)) NETLIST_OUT=$(BUILD)/$(1)/equiv/in/net.v \
		$$(PNR) -exit -no_init -log $(BUILD)/$(1)/equiv/netlist.log flow/lib/netlist.tcl > /dev/null
	cp -r $(BUILD)/$(1)/hints $(BUILD)/$(1)/equiv/in/hints
	sed -e 's|@TOP@|$(1)|' -e 's|@WALL@|$$(EQUIV_WALL)|' -e 's|@THREADS@|$$(THREADS)|' \
		-e 's|@GOLDEN_X@|$$(call equiv_golden_x,$(1))|' \
		-e "s|@LIBS@|$$(foreach lib,$$(LIBS_SLOW) $$(MACRO_LIBS_$(1)),'$$(lib)',)|" -e 's|,\]|]|' \
		$$(EQUIV_TEMPLATE) > $(BUILD)/$(1)/equiv/job.yaml
	$$(call equiv_run,$$(realpath $(BUILD))/$(1)/equiv)
	@tail -3 $(BUILD)/$(1)/equiv/check.log

$(1)-sim:
	@set -e; for list in $$(sort $$(wildcard $$(BENCH_DIR_$(1))/*.f)); do echo "$$$$list"; $$(call sim_run,$$$$list); done

$(1)-clean:
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# the copy partition through placement, its checks, and its netlist against the RTL
flow-ci:
	$(MAKE) sqe_copy-place
	$(MAKE) sqe_copy-checks
	$(MAKE) sqe_copy-equiv

# continuous integration: model, benches, coverage and mutants, the copy partition's flow through placement with its
# checks and equivalence, early sign-off of every level, and the floorplan check on good and bad input
SIGNOFF_LEVELS := sqe_slice sqe_copy tarazed_sqe
CI_LOGS := $(BUILD)/ci
.PHONY: ci ci-model ci-signoff ci-flow ci-slice ci-early ci-floorplan ci-checks $(addprefix ci-signoff-,$(SIGNOFF_LEVELS))
# the benches and mutants of the three levels and the copy partition's flow run side by side, each step
# printing its whole log when it ends; early sign-off and the floorplan check follow on their results
ci:
	@mkdir -p $(CI_LOGS)
	$(MAKE) -j 6 --no-print-directory ci-model ci-signoff ci-flow ci-slice
	$(MAKE) --no-print-directory ci-early ci-floorplan ci-checks
	@echo "ci: every step passed or is a listed miss in signoff/pending"

ci-model:
	$(TEST_PYTHON) -m pytest -q model/tests

# known controls after reset at every level, and the own checks on inputs that they must reject
ci-checks:
	$(MAKE) --no-print-directory xcheck xcheck-bad targets-bad drc-whole-bad latchup-reach-bad limits fresh-limit fresh-limit-bad \
		case5 faults-1.2 faults-1.2-bad

ci-signoff: $(addprefix ci-signoff-,$(SIGNOFF_LEVELS))

$(addprefix ci-signoff-,$(SIGNOFF_LEVELS)): ci-signoff-%:
	@mkdir -p $(CI_LOGS)
	@signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci-$* \
		> $(CI_LOGS)/signoff-$*.log 2>&1; status=$$?; cat $(CI_LOGS)/signoff-$*.log; exit $$status

# an equivalence miss fails here unless signoff/pending lists it under its own key
ci-flow:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory ci-flow-steps > $(CI_LOGS)/flow.log 2>&1; status=$$?; cat $(CI_LOGS)/flow.log; exit $$status

.PHONY: ci-flow-steps
ci-flow-steps:
	$(MAKE) sqe_copy-place
	$(MAKE) sqe_copy-checks
	@if $(MAKE) sqe_copy-equiv EQUIV_WALL=$(CI_EQUIV_WALL); then echo "equivalence sqe_copy: equivalent"; \
	elif grep -q '^sqe_copy-equiv ' signoff/pending; then echo "equivalence sqe_copy: no proof; listed miss:"; grep '^sqe_copy-equiv ' signoff/pending; \
	else exit 1; fi

# the slice through placement, so that its scan ports' exceptions meet stitched chains in the early run
ci-slice:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory sqe_slice-place > $(CI_LOGS)/slice.log 2>&1; status=$$?; cat $(CI_LOGS)/slice.log; exit $$status

ci-early: $(BUILD)/tarazed_sqe/1_synth.v
	signoff run signoff/sqe_copy.toml --early $(BUILD)/sqe_copy/3_place.def -j $(THREADS) --out $(BUILD)/signoff/early-sqe_copy
	signoff run signoff/sqe_slice.toml --early $(BUILD)/sqe_slice/3_place.def -j $(THREADS) --out $(BUILD)/signoff/early-sqe_slice
	signoff run signoff/tarazed_sqe.toml --early $(BUILD)/tarazed_sqe/1_synth.v -j $(THREADS) --out $(BUILD)/signoff/early-tarazed_sqe

ci-floorplan: $(BUILD)/sqe_copy/3_place.odb
	$(MAKE) sqe_copy-floorplan-check
	$(MAKE) floorplan-check-bad

CI_EQUIV_WALL ?= 900
# the system's Python, with pytest from the distribution's package
TEST_PYTHON ?= /usr/bin/python3

# the README's picture of the routed top (drawn by OpenROAD from the final DEF)
.PHONY: picture
picture: $(BUILD)/tarazed_sqe/6_final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/tarazed_sqe/6_final.def PNG=doc/images/tarazed_sqe_routed.png \
		LEFS="$(MACRO_LEFS_tarazed_sqe)" openroad -exit -no_init scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1

# every level rebuilt and signed off, partitions first, then the idle power runs, the hand-off views and the
# project's own checks; every step runs, and the target fails if any did
SIGNOFF_OUT := $(BUILD)/signoff
# one whole run at a time, each with most of the cores; the runs' figures go to runs/signoff.csv
SIGNOFF_JOBS ?= 10
SIGNOFF_RECORD ?= --record
.PHONY: signoff
signoff:
	$(MAKE) -j 2 sqe_slice-final sqe_copy-final
	$(MAKE) tarazed_sqe-final
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
		signoff run signoff/$$level.toml -D variant=idle --only power -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) handoff || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# targets that no single sign-off run measures, from the runs' reports and the final layouts. The made-up runs
# must fail the items named in TARGETS_BAD_FAIL and pass those in TARGETS_BAD_PASS (u_slice1's terminal is
# over 2%, its stack landings are not), and an unparsed line in a current file must fail the rail's items.
TARGETS_BAD_FAIL := 'utilization sqe_slice' 'ir top u_copy VDD' 'ir sum u_copy VDD' 'ir sum u_slice0 VSS' \
	'ir own VDD' 'sensor VDD' 'idle power'
TARGETS_BAD_PASS := 'utilization sqe_copy' 'ir top u_slice1 VDD' 'ir top u_slice0 VSS' 'ir top u_copy VSS' \
	'ir sum u_slice1 VSS' 'ir own VSS' 'sensor VSS'
.PHONY: targets targets-bad own-checks
targets:
	python3 scripts/targets.py --runs $(SIGNOFF_OUT) --build $(BUILD)
targets-bad:
	@status=0; out=$$(python3 scripts/targets.py --runs tests/cases/targets_bad/runs --build tests/cases/targets_bad/build); \
	code=$$?; echo "$$out"; [ $$code -ne 0 ] || { echo "targets passed bad reports"; status=1; }; \
	for name in $(TARGETS_BAD_FAIL); do echo "$$out" | grep -q "^FAIL  $$name " || { echo "targets did not fail '$$name'"; status=1; }; done; \
	for name in $(TARGETS_BAD_PASS); do echo "$$out" | grep -q "^PASS  $$name " || { echo "targets did not pass '$$name'"; status=1; }; done; \
	rm -rf $(BUILD)/targets_bad && mkdir -p $(BUILD)/targets_bad && cp -r tests/cases/targets_bad/runs $(BUILD)/targets_bad/ && \
	echo "M5,10.0000,46.0000,M5" >> $(BUILD)/targets_bad/runs/tarazed_sqe-full/ir/VDD.current.csv; \
	out=$$(python3 scripts/targets.py --runs $(BUILD)/targets_bad/runs --build tests/cases/targets_bad/build); \
	echo "$$out" | grep "ir top VDD"; echo "$$out" | grep -q "^FAIL  ir top VDD .*unparsed line" || { echo "targets read past an unparsed line"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "targets failed the bad reports, as they must"; fi; exit $$status

OWN_CHECKS := tarazed_sqe-route-check scan-shift scan-shift-bad xcheck xcheck-bad random-start targets targets-bad flat-timing flat-timing-bad \
	sensor-measure sensor-measure-bad handoff-check-bad drc-whole-bad limits fresh-limit fresh-limit-bad case5
own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; exit $$status
