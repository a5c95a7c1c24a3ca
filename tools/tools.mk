# gatesyn 0.19.0 (synthesis), laypnr 0.25.0 (floorplan to layout), poppy 2026-12-14 (simulation), eqcheck 0.14.0 (equivalence)
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
synth_run = env $(call flow_env,$(1)) CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	RTL_FILES="$(RTL_$(1))" LATE_INPUTS="$(LATE_INPUTS_$(1))" $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/$(1)/synth.log 2>&1; \
	status=$$?; grep -h -E 'FLOW-040|ERROR' $(BUILD)/$(1)/synth.log; exit $$status

# layout: each stage is one session of flow/lib/STAGE.tcl
PNR_HOOKS := tools/pnr_hooks.tcl
pnr_run = env $(call flow_env,$(1)) PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit -no_init -threads $(LAYOUT_THREADS_$(1)) \
	-log $(BUILD)/$(1)/$(2).log flow/lib/$(2).tcl > /dev/null

# timing views, one session a corner
view_run = env $(call flow_env,$(1)) PNR_HOOKS=$(PNR_HOOKS) VIEW_CORNER=$(2) $(PNR) -exit -no_init -threads $(LAYOUT_THREADS_$(1)) \
	-log $(BUILD)/$(1)/views_$(2).log flow/lib/views.tcl > /dev/null

# the router's warnings for a constraint that names nothing
PNR_UNMATCHED := WARNING STA-[0-9]+\].* not found

# simulation: a bench's file list names its sources and its top
SEED ?= 1
sim_run = $(SIM) sim -f $(1) --seed $(SEED)
# routed netlists carry no delays, so the cell models' specify blocks are left out
netlist_sim_run = $(SIM) sim -f $(1) --seed $(SEED) -nospecify
# the same with a parameter of the bench's top set (list, NAME=VALUE)
param_sim_run = $(SIM) sim -f $(1) --seed $(SEED) -G $(2)
# the same from random contents of every register in one module (list, start, module)
random_start_sim_run = $(SIM) sim -f $(1) --seed $(SEED) --two-state=random:$(2) --two-state-module $(3)

# equivalence of a layout netlist with the RTL, scan held off and scan outputs taken away
EQUIV_TEMPLATE := tools/eqcheck.yaml.in
EQUIV_WALL := 1800
equiv_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(LIBS_SLOW) $(MACRO_LIBS_$(1)),--lib $(lib)) \
	--remove-port scan_out --findings $(2)/ref.found -o $(2)/ref.v $(RTL_$(1)) > $(2)/../ref.log 2>&1
equiv_run = cd $(1) && $(EQUIV) --config job.yaml > check.log 2>&1

# an x of the reference may take any value in the copy partition, as gatesyn ref asks where its findings
# name x. There the drain buffer is read past its end (x Index), and with the x held free the search finds
# no relation between the registers (runs eq-3)
EQUIV_GOLDEN_X_sqe_copy := dont_care
equiv_golden_x = $(or $(EQUIV_GOLDEN_X_$(1)),free)

# the same steps with their results in another folder, for a release's ECO (level, folder, more environment)
synth_run_in = env $(call flow_env,$(1)) STAGE_DIR=$(2) $(3) CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	LATE_INPUTS="$(LATE_INPUTS_$(1))" $(SYNTH) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1; \
	status=$$?; grep -h -E 'FLOW-040|ERROR' $(2)/synth.log; exit $$status
pnr_run_in = env $(call flow_env,$(1)) STAGE_DIR=$(2) $(4) PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit -no_init \
	-threads $(LAYOUT_THREADS_$(1)) -log $(2)/$(3).log flow/lib/$(3).tcl > /dev/null
view_run_in = $(call pnr_run_in,$(1),$(2),views,VIEW_CORNER=$(3)) && mv $(2)/views.log $(2)/views_$(3).log
# the simulator in another folder, on the file lists found there
sim_run_at = cd $(1) && $(SIM) sim -f $(2) --seed $(SEED)
