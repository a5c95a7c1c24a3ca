# Release 1.2 is a functional ECO on the routed top of release 1.1 (eco/README.rst). The RTL and bench
# change is a patch applied to a copy of the tree, so that the tree itself still builds release 1.1.
ECO := $(BUILD)/eco
ECO_PATCH := eco/release-1.2.patch
ECO_TREE := $(ECO)/tree
ECO_TOP := $(ECO)/tarazed_sqe
ECO_START := $(BUILD)/tarazed_sqe/6_final.odb
# the hand-off is of release 1.2
HANDOFF_FROM ?= $(ECO)/assembled
ECO_RTL = $(addprefix $(ECO_TREE)/,$(RTL_tarazed_sqe))

# registers whose next state the patch changes; their fan-in cones come from the patched netlist
ECO_REGISTERS := u_throttle.interval* u_throttle.prog_grant u_throttle.prog_stop
ECO_LEFS = $(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) $(MACRO_LEFS_tarazed_sqe)
ECO_EXCEPT := signoff/tarazed_sqe_eco.except.toml

.PHONY: eco eco-tree eco-estimate eco-except eco-case5 eco-case5-frozen eco-signoff eco-route-check eco-own-checks \
	eco-rtl-checks eco-assembled

eco: $(ECO_TOP)/6_final.odb $(ECO)/design.json eco-assembled

# the committed tree, copied and patched
$(ECO)/tree.hash: $(ECO_PATCH) FORCE
	$(call write_hash,$@,$(ECO_PATCH) $(shell git ls-files),)
$(ECO_TREE)/.patched: $(ECO)/tree.hash
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_TREE)
	patch -d $(ECO_TREE) -p1 -s < $(ECO_PATCH)
	touch $@
$(ECO)/design.json: $(ECO_TREE)/.patched scripts/eco_design.py
	python3 scripts/eco_design.py --tree $(ECO_TREE) -o $@
eco-tree: $(ECO_TREE)/.patched $(ECO)/design.json

# the patched RTL, synthesized as the release was
$(ECO_TOP)/synth.hash: $(ECO_TREE)/.patched FORCE
	$(call write_hash,$@,$(ECO_RTL) $(SDC_FUNC_tarazed_sqe) $(SYNTH_SCRIPT) tools/tools.mk $(MACRO_LIBS_tarazed_sqe),$(DONT_USE) $(MACROS_tarazed_sqe))
$(ECO_TOP)/1_synth.v: $(ECO_TOP)/synth.hash
	$(call synth_run_in,tarazed_sqe,$(ECO_TOP),RTL_FILES="$(ECO_RTL)")

# the edits, and their count before the run; the sign-off's list of removed cells must be the one committed
$(ECO_TOP)/eco_edits.tcl: $(ECO_TOP)/1_synth.v $(ECO_START) scripts/eco_cones.py mk/eco.mk
	python3 scripts/eco_cones.py --new $< --layout $(BUILD)/tarazed_sqe/6_final.v $(addprefix --lef ,$(ECO_LEFS)) \
		$(addprefix --registers ,$(ECO_REGISTERS)) --tcl $@.new --estimate $(ECO_TOP)/eco_estimate.txt \
		--frozen-except $(ECO_TOP)/frozen_except.toml
	@cmp -s $(ECO_TOP)/frozen_except.toml $(ECO_EXCEPT) || \
		{ echo "eco: the removed cells differ from $(ECO_EXCEPT); see make eco-except"; exit 1; }
	mv $@.new $@
eco-estimate: $(ECO_TOP)/eco_edits.tcl
	@cat $(ECO_TOP)/eco_estimate.txt
eco-except: $(ECO_TOP)/1_synth.v $(ECO_START)
	python3 scripts/eco_cones.py --new $< --layout $(BUILD)/tarazed_sqe/6_final.v $(addprefix --lef ,$(ECO_LEFS)) \
		$(addprefix --registers ,$(ECO_REGISTERS)) --frozen-except $(ECO_EXCEPT)

# the ECO stage on the routed database of the release
FLOW_eco_change = $(addprefix flow/lib/,setup.tcl report.tcl rework.tcl eco_change.tcl) flow/tarazed_sqe/setup.tcl
$(ECO_TOP)/eco.hash: $(ECO_TOP)/eco_edits.tcl $(ECO_START) FORCE
	$(call write_hash,$@,$(ECO_TOP)/eco_edits.tcl $(ECO_START) $(SDC_FUNC_tarazed_sqe) $(FLOW_eco_change) tools/tools.mk \
		$(PNR_HOOKS) $(MACRO_LIBS_tarazed_sqe),$(DONT_USE) $(MACROS_tarazed_sqe))
$(ECO_TOP)/5_1_eco.odb: $(ECO_TOP)/eco.hash
	$(call pnr_run_in,tarazed_sqe,$(ECO_TOP),eco_change,ECO_START=$(ECO_START) ECO_EDITS=$(ECO_TOP)/eco_edits.tcl)
	@cat $(ECO_TOP)/reports/5_1_eco_summary.txt

# abstract, timing views, netlist and stream, as for the release
$(ECO_TOP)/final.hash: $(ECO_TOP)/5_1_eco.odb FORCE
	$(call write_hash,$@,$(ECO_TOP)/5_1_eco.odb $(SDC_FUNC_tarazed_sqe) $(call FLOW_final,tarazed_sqe) tools/tools.mk \
		$(MACRO_LIBS_tarazed_sqe) $(STREAM_GDS_tarazed_sqe),$(DONT_USE) $(MACROS_tarazed_sqe))
$(ECO_TOP)/6_final.odb: $(ECO_TOP)/final.hash
	$(call pnr_run_in,tarazed_sqe,$(ECO_TOP),final)
	$(foreach corner,slow typical fast,$(call view_run_in,tarazed_sqe,$(ECO_TOP),$(corner)) &&) true
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS) $(MACRO_LEFS_tarazed_sqe),<lef-files>$(lef)</lef-files>)|' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(ECO_TOP)/views/tarazed_sqe.lyt
	QT_QPA_PLATFORM=offscreen GDS_ALLOW_EMPTY='$(GDS_EMPTY_tarazed_sqe)' klayout -zz -rd design_name=tarazed_sqe \
		-rd in_def=$(ECO_TOP)/6_final.def -rd in_files="$(KIT_GDS) $(STREAM_GDS_tarazed_sqe)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(ECO_TOP)/views/tarazed_sqe.lyt -rd out_file=$(ECO_TOP)/views/tarazed_sqe.gds \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP)/stream.log 2>&1

# release 1.2 laid out as a build folder (the partitions of 1.1 and the ECO's top), and its sign-off runs
# under the names that the own checks read
ECO_ASSEMBLED := $(ECO)/assembled
ECO_RUNS := $(ECO)/runs
eco-assembled:
	@mkdir -p $(ECO_ASSEMBLED) $(ECO_RUNS)
	@ln -sfn ../../sqe_slice $(ECO_ASSEMBLED)/sqe_slice
	@ln -sfn ../../sqe_copy $(ECO_ASSEMBLED)/sqe_copy
	@ln -sfn ../tarazed_sqe $(ECO_ASSEMBLED)/tarazed_sqe
	@for run in sqe_slice-full sqe_slice-idle sqe_copy-full sqe_copy-idle; do ln -sfn ../../signoff/$$run $(ECO_RUNS)/$$run; done
	@ln -sfn ../../signoff/tarazed_sqe_eco-full $(ECO_RUNS)/tarazed_sqe-full
	@ln -sfn ../../signoff/tarazed_sqe_eco-idle $(ECO_RUNS)/tarazed_sqe-idle

$(ECO_ASSEMBLED)/tarazed_sqe/6_final.odb: $(ECO_TOP)/6_final.odb | eco-assembled ;
$(foreach level,sqe_slice sqe_copy,$(ECO_ASSEMBLED)/$(level)/6_final.odb): $(ECO_ASSEMBLED)/%/6_final.odb: \
	$(BUILD)/%/6_final.odb | eco-assembled ;

# the second review's case 5 in the top bench, on the patched RTL, and on the RTL of release 1.1, where it
# must fail
ECO_CASE5 := +test=case5 +seed=1
# logs by absolute path, since the simulator runs inside the copy
ECO_LOGS = $(abspath $(ECO))/checks
eco-case5: $(ECO_TREE)/.patched
	@mkdir -p $(ECO_LOGS)
	@$(call sim_run_at,$(ECO_TREE),tb/top/tarazed_sqe.f) $(ECO_CASE5) > $(ECO_LOGS)/case5.log 2>&1; status=$$?; \
		grep -h '^FIGURE\|ERROR' $(ECO_LOGS)/case5.log; tail -1 $(ECO_LOGS)/case5.log; exit $$status
eco-case5-frozen: $(ECO_TREE)/.patched
	@rm -rf $(ECO)/frozen && mkdir -p $(ECO)/frozen $(ECO_LOGS)
	@cp -r $(ECO_TREE)/tb $(ECO_TREE)/views $(ECO)/frozen/
	@git ls-files -z rtl | xargs -0 cp --parents -t $(ECO)/frozen
	@if $(call sim_run_at,$(ECO)/frozen,tb/top/tarazed_sqe.f) $(ECO_CASE5) > $(ECO_LOGS)/case5-frozen.log 2>&1; then \
		tail -3 $(ECO_LOGS)/case5-frozen.log; echo "case 5 passed on the RTL of release 1.1"; exit 1; fi
	@grep -h '^FIGURE\|ERROR' $(ECO_LOGS)/case5-frozen.log | head -8
	@grep -q '^FIGURE case5_c2_stop_cycles' $(ECO_LOGS)/case5-frozen.log || \
		{ tail -3 $(ECO_LOGS)/case5-frozen.log; echo "case 5 on the RTL of release 1.1 ended before its figure"; exit 1; }
	@echo "case 5 failed on the RTL of release 1.1, as it must"

# sign-off of the ECO: the full run and the idle power run
eco-signoff: eco
	@status=0; \
	signoff run signoff/tarazed_sqe_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	signoff run signoff/tarazed_sqe_eco.toml -D variant=idle --only power -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

# the project's own checks on the assembled top of release 1.2; the RTL checks run in the patched tree
eco-route-check: eco
	$(FLOORPLAN_CHECK) --level tarazed_sqe --def $(ECO_TOP)/5_1_eco.def $(TOP_CHECK_VIEWS) --stitched
eco-rtl-checks: $(ECO_TREE)/.patched
	$(MAKE) -C $(ECO_TREE) --no-print-directory BUILD=$(abspath $(ECO))/rtl-checks xcheck random-start limits fresh-limit
ECO_OWN_CHECKS := eco-route-check eco-scan-shift eco-rtl-checks eco-case5 eco-case5-frozen eco-targets eco-flat-timing \
	eco-sensor-measure
.PHONY: eco-scan-shift eco-targets eco-flat-timing eco-sensor-measure
eco-scan-shift: eco
	$(MAKE) --no-print-directory tarazed_sqe-scan-shift CHECKS_OUT=$(ECO)/checks \
		SCAN_NETLISTS_tarazed_sqe="$(ECO_TOP)/6_final.v $(SCAN_NETLISTS_sqe_slice) $(SCAN_NETLISTS_sqe_copy)"
eco-targets: eco
	python3 scripts/targets.py --runs $(ECO_RUNS) --build $(ECO_ASSEMBLED)
eco-flat-timing: eco
	$(MAKE) --no-print-directory flat-timing FLAT_RUN_DIR=$(ECO_RUNS) FLAT_OUT=$(ECO)/flat
eco-sensor-measure: eco
	$(MAKE) --no-print-directory sensor-measure SENSOR_DEF=$(ECO_TOP)/6_final.def SENSOR_IR=$(ECO_RUNS)/tarazed_sqe-full/ir
eco-own-checks:
	@status=0; for check in $(ECO_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; exit $$status

# the ECO's cells in their places, for the README
.PHONY: eco-picture
eco-picture: $(ECO_TOP)/6_final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_TOP)/6_final.def PNG=doc/images/tarazed_sqe_eco.png PATTERN='eco12_*' \
		AREA="0 70 110 105" LEFS="$(MACRO_LEFS_tarazed_sqe)" openroad -exit -no_init scripts/eco_picture.tcl \
		> $(ECO)/picture.log 2>&1

# The deck's parts on a window around the ECO's cells, in the streams of releases 1.1 and 1.2; a rule whose
# markers grow must be of a stock class of the ECO's sign-off run. The sign-off draws a fifth of the die's
# windows, which need not include the ECO's.
ECO_DRC_BOX := 0 70 120 110
ECO_DRC_STOCK ?= $(BUILD)/signoff/tarazed_sqe_eco-full/drc/violations.txt
.PHONY: eco-drc-window
eco-drc-window: eco
	@mkdir -p $(ECO)/drc
	python3 scripts/gds_window.py $(ECO_TOP)/views/tarazed_sqe.gds --box $(ECO_DRC_BOX) -o $(ECO)/drc/eco_window.gds
	python3 scripts/gds_window.py $(BUILD)/tarazed_sqe/views/tarazed_sqe.gds --box $(ECO_DRC_BOX) -o $(ECO)/drc/release_window.gds
	@for window in eco release; do \
		$(MAKE) -j 4 --no-print-directory $(addprefix drc-part-,$(DRC_PARTS)) DRC_GDS=$(ECO)/drc/$${window}_window.gds \
			DRC_OUT=$(ECO)/drc/$$window DRC_THREADS=1 $(foreach part,$(DRC_PARTS),DRC_THREADS_$(part)=1) || exit 1; \
	done
	python3 scripts/drc_compare.py --before $(foreach part,$(DRC_PARTS),$(ECO)/drc/release/$(part)/tarazed_sqe.lyrdb) \
		--after $(foreach part,$(DRC_PARTS),$(ECO)/drc/eco/$(part)/tarazed_sqe.lyrdb) --stock $(ECO_DRC_STOCK)
