# flat timing of the assembled top, one session for each mode and corner
FLAT_STA ?= sta
FLAT_OUT ?= $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
# a factor on every clock period of the SDCs
FLAT_PERIOD_SCALE ?=

FLAT_SDC_func = $(SDC_FUNC_tarazed_sqe)
FLAT_SDC_shift = $(SDC_SHIFT_tarazed_sqe)

# the levels' results: the sign-off runs' own exports by default, the flow's (FLAT_FROM=flow, or
# FLAT_FROM_<level>=flow for one level) while those runs are not done
FLAT_FROM ?= signoff
FLAT_RUN_DIR ?= $(BUILD)/signoff
FLAT_FLOW_CORNER_SS := slow
FLAT_FLOW_CORNER_FF := fast
flat_netlist = $(if $(filter flow,$(or $(FLAT_FROM_$(1)),$(FLAT_FROM))),$(BUILD)/$(1)/6_final.v,$(FLAT_RUN_DIR)/$(1)-full/layout/final.v)
flat_spef = $(if $(filter flow,$(or $(FLAT_FROM_$(1)),$(FLAT_FROM))),$(BUILD)/$(1)/views_$(FLAT_FLOW_CORNER_$(2)).spef,$(FLAT_RUN_DIR)/$(1)-full/parasitics/$(2).spef)

FLAT_BLOCKS := u_slice0:sqe_slice u_slice1:sqe_slice u_slice2:sqe_slice u_slice3:sqe_slice u_copy:sqe_copy
flat_block_spefs = $(foreach block,$(FLAT_BLOCKS),$(word 1,$(subst :, ,$(block))) $(call flat_spef,$(word 2,$(subst :, ,$(block))),$(1)))

# libraries by corner: the kit's cells, the SRAMs' typical views and the sensor's own
FLAT_SENSOR_LIB_SS := views/tsense/tsense_ss.lib
FLAT_SENSOR_LIB_FF := views/tsense/tsense_ff.lib
FLAT_RAMS = $(sort $(filter fakeram%,$(MACROS_sqe_slice) $(MACROS_sqe_copy) $(MACROS_tarazed_sqe)))
flat_kit_lib = $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_2*.lib*)))
flat_seq_lib = $(FLAT_OUT)/liberty/$(notdir $(call flat_kit_lib,SEQ,$(1),$(2)))
flat_libs = $(foreach vt,RVT LVT SLVT,$(call flat_seq_lib,$(vt),$(1)) \
		$(foreach group,INVBUF SIMPLE AO OA,$(call flat_kit_lib,$(group),$(vt),$(1)))) \
	$(foreach ram,$(FLAT_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) $(FLAT_SENSOR_LIB_$(1))

# The clock gate's arc to GCLK holds only while ENA or SE is 1, and with either tied to 1 the timer then
# passes no rising edge, so the gated registers of shift mode would go untimed. The copies lose that condition.
$(FLAT_OUT)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	sed -e '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@

flat_run = rm -rf $(FLAT_OUT)/$(1)_$(2); mkdir -p $(FLAT_OUT)/$(1)_$(2); \
	env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=tarazed_sqe FLAT_REPORTS=$(FLAT_OUT)/$(1)_$(2) FLAT_PERIOD_SCALE=$(FLAT_PERIOD_SCALE) \
	FLAT_LIBS="$(call flat_libs,$(2))" FLAT_SDC=$(FLAT_SDC_$(1)) \
	FLAT_NETLISTS="$(foreach level,tarazed_sqe sqe_slice sqe_copy,$(call flat_netlist,$(level)))" \
	FLAT_TOP_SPEF=$(call flat_spef,tarazed_sqe,$(2)) FLAT_BLOCK_SPEFS="$(call flat_block_spefs,$(2))" \
	$(FLAT_STA) -no_init -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2).log 2>&1

.PHONY: flat-timing flat-timing-bad $(addprefix flat-,$(FLAT_SESSIONS))
$(addprefix flat-,$(FLAT_SESSIONS)): flat-%: $(foreach corner,$(FLAT_CORNERS),$(foreach vt,RVT LVT SLVT,$(call flat_seq_lib,$(vt),$(corner))))
	-@$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

# a session that stopped early leaves no line of its own, and any line but a pass fails the target
flat-timing: $(addprefix flat-,$(FLAT_SESSIONS))
	@for session in $(FLAT_SESSIONS); do \
		if test -s $(FLAT_OUT)/$$session/summary.txt; then cat $(FLAT_OUT)/$$session/summary.txt; \
		else echo "$$session  ERROR no result, see $(FLAT_OUT)/$$session.log"; fi; \
	done > $(FLAT_OUT)/summary.txt
	@cat $(FLAT_OUT)/summary.txt
	@! grep -qv 'PASS$$' $(FLAT_OUT)/summary.txt

# the check must fail with every clock 10% faster
flat-timing-bad:
	@if $(MAKE) --no-print-directory flat-timing FLAT_OUT=$(FLAT_OUT)/bad FLAT_MODES=func FLAT_CORNERS=SS FLAT_PERIOD_SCALE=0.9; then \
		echo "flat timing passed with clocks 10% faster"; exit 1; else echo "flat timing failed with clocks 10% faster, as it must"; fi
