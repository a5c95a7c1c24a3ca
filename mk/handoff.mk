# hand-off views of every level and of the sensor
HANDOFF := $(BUILD)/handoff
# the level results to hand off; a copy of them while the layouts are being rebuilt
HANDOFF_FROM ?= $(BUILD)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SENSOR := tsense.lef tsense_ss.lib tsense_tt.lib tsense_ff.lib tsense.sp tsense.sv tsense_env.sv
HANDOFF_STA ?= sta
HANDOFF_OPENROAD ?= openroad

handoff_sdc_in = $(if $(filter func,$(2)),$(SDC_FUNC_$(1)),$(SDC_SHIFT_$(1)))

# macros of a level by their hand-off views (the kit's SRAMs by the kit's), at one corner
HANDOFF_PROCESS_slow := SS
HANDOFF_PROCESS_typical := TT
HANDOFF_PROCESS_fast := FF
handoff_kit_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(HANDOFF_PROCESS_$(1))_nldm_2*.lib*)))))
handoff_lef = $(if $(filter fakeram%,$(1)),$(PLATFORM_DIR)/lef/$(1).lef,$(HANDOFF)/$(1)/$(1).lef)
handoff_lib = $(if $(filter fakeram%,$(1)),$(PLATFORM_DIR)/lib/NLDM/$(1).lib,$(if $(filter tsense,$(1)),\
	$(HANDOFF)/tsense/tsense_$(call handoff_lower,$(HANDOFF_PROCESS_$(2))).lib,$(HANDOFF)/$(1)/$(1)_$(2).lib))
handoff_macro_views = $(foreach macro,$(filter-out fakeram%,$(MACROS_$(1))),$(if $(filter tsense,$(macro)),$(HANDOFF)/tsense/tsense.lef,$(HANDOFF)/$(macro)/$(macro).v))
handoff_libs = $(call handoff_kit_libs,$(2)) $(foreach macro,$(MACROS_$(1)),$(call handoff_lib,$(macro),$(2)))
handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

.PHONY: handoff handoff-views handoff-sdc handoff-check handoff-check-bad

handoff: handoff-check

handoff-views: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).v) $(HANDOFF)/tsense/tsense.lef

handoff-sdc: $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc))

$(HANDOFF)/tsense/tsense.lef: $(addprefix views/tsense/,$(HANDOFF_SENSOR))
	@mkdir -p $(dir $@)
	cp $^ $(dir $@)

# the netlist is copied last, and its date stands for the level's views
define handoff_rules
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_FROM)/$(1)/6_final.odb
	@mkdir -p $(HANDOFF)/$(1)
	cp $(HANDOFF_FROM)/$(1)/views/$(1).gds $(HANDOFF_FROM)/$(1)/views/$(1).lef $(HANDOFF)/$(1)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_FROM)/$(1)/views/$(1)_$(corner).lib $(HANDOFF)/$(1)/ && \
		cp $(HANDOFF_FROM)/$(1)/views_$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) true
	cp $(HANDOFF_FROM)/$(1)/6_final.v $$@

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/$(1)_$(mode).sdc: $(HANDOFF)/$(1)/$(1).v $(call handoff_sdc_in,$(1),$(mode)) scripts/handoff_sdc.tcl $(call handoff_macro_views,$(1))
	@mkdir -p $(HANDOFF)/logs
	env HANDOFF_LEFS="$$(KIT_LEFS) $$(foreach macro,$$(MACROS_$(1)),$$(call handoff_lef,$$(macro)))" \
		HANDOFF_LIBS="$$(call handoff_libs,$(1),slow)" HANDOFF_DEF=$(HANDOFF_FROM)/$(1)/6_final.def \
		HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef HANDOFF_SDC=$(call handoff_sdc_in,$(1),$(mode)) HANDOFF_OUT=$$@ \
		$$(HANDOFF_OPENROAD) -exit -no_init -threads $$(THREADS) scripts/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)_$(mode)_sdc.log 2>&1 \
		|| { tail -5 $(HANDOFF)/logs/$(1)_$(mode)_sdc.log; exit 1; }
)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# each SDC in a fresh timer session at each corner with the hand-off views alone (and the kit's cells and
# SRAMs): a name that matches nothing, a warning or a stop fails it
handoff_check_run = env HANDOFF_LIBS="$(call handoff_libs,$(1),$(4))" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_TOP=$(1) \
	HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(4).spef HANDOFF_SDC=$(2) HANDOFF_CORNER=$(4) \
	$(HANDOFF_STA) -no_init -exit scripts/handoff_check.tcl > $(3) 2>&1

handoff-check: handoff-views handoff-sdc scripts/handoff_check.tcl
	@mkdir -p $(HANDOFF)/logs
	@{ $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call handoff_check_run,$(level),$(HANDOFF)/$(level)/$(level)_$(mode).sdc,$(HANDOFF)/logs/$(level)_$(mode)_$(corner)_check.log,$(corner)); \
		grep -E '^(PASS|FAIL)  ' $(HANDOFF)/logs/$(level)_$(mode)_$(corner)_check.log \
		|| echo "ERROR $(level)_$(mode).sdc $(corner): no result, see $(HANDOFF)/logs/$(level)_$(mode)_$(corner)_check.log";))) } > $(HANDOFF)/check.txt
	@for level in $(LEVELS) tsense; do echo "$(HANDOFF)/$$level: $$(ls $(HANDOFF)/$$level | wc -l) files"; done
	@cat $(HANDOFF)/check.txt
	@! grep -qv '^PASS' $(HANDOFF)/check.txt

# the check must fail an SDC whose first reference register is renamed
HANDOFF_BAD := $(HANDOFF)/bad
handoff-check-bad: $(HANDOFF)/sqe_slice/sqe_slice_func.sdc
	@mkdir -p $(HANDOFF_BAD)
	sed '0,/-reference_pin \[get_pins {/s//-reference_pin [get_pins {renamed_/' $< > $(HANDOFF_BAD)/sqe_slice_func.sdc
	@if $(call handoff_check_run,sqe_slice,$(HANDOFF_BAD)/sqe_slice_func.sdc,$(HANDOFF_BAD)/check.log,slow); then \
		echo "handoff check passed a renamed register"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_BAD)/check.log
	@echo "handoff check failed the renamed register, as it must"

# the sensor's surroundings on the routed top, with the drop figures of the top's sign-off run
SENSOR_DEF ?= $(BUILD)/tarazed_sqe/6_final.def
SENSOR_COPY_DEF ?= $(BUILD)/sqe_copy/6_final.def
SENSOR_IR ?= $(BUILD)/signoff/tarazed_sqe-full/ir
SENSOR_LEFS ?= $(SLICE_LEF) $(COPY_LEF)
sensor_measure_run = python3 scripts/sensor_measure.py --def $(1) $(addprefix --lef ,$(2)) --copy-def $(3) \
	--voltages VDD=$(4)/VDD.voltage.csv --voltages VSS=$(4)/VSS.voltage.csv

.PHONY: sensor-measure sensor-measure-bad
sensor-measure:
	$(call sensor_measure_run,$(SENSOR_DEF),$(SENSOR_LEFS),$(SENSOR_COPY_DEF),$(SENSOR_IR))

# a cell in the halo, clock wires over the sensor and in the copy partition's edge, a far bank and a high VDD
# drop: every item must fail
SENSOR_BAD := tests/cases/sensor_bad
sensor-measure-bad:
	@mkdir -p $(BUILD)/checks
	@if $(call sensor_measure_run,$(SENSOR_BAD)/top.def,,$(SENSOR_BAD)/copy.def,$(SENSOR_BAD)) > $(BUILD)/checks/sensor-bad.log; then \
		cat $(BUILD)/checks/sensor-bad.log; echo "sensor measure passed a bad layout"; exit 1; fi
	@cat $(BUILD)/checks/sensor-bad.log
	@test $$(grep -c '^FAIL' $(BUILD)/checks/sensor-bad.log) -eq 6 || { echo "sensor measure missed an item of the bad layout"; exit 1; }
	@echo "sensor measure failed every item of the bad layout, as it must"
