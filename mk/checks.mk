# scan shift through the routed netlists, and known controls after reset in the RTL of each level
CHECKS_OUT ?= $(BUILD)/checks
SCAN_CHAINS := python3 scripts/scan_chains.py
SCAN_MODELS = $(CHECKS_OUT)/scan/cells
SCAN_SOURCES := --library tb/scan/scan_macros.sv --bench tb/scan/scan_shift.sv

SCAN_NETLISTS_sqe_slice := $(BUILD)/sqe_slice/6_final.v
SCAN_NETLISTS_sqe_copy := $(BUILD)/sqe_copy/6_final.v
# the top's partitions are black boxes in its netlist: their own netlists carry its chains
SCAN_NETLISTS_tarazed_sqe := $(BUILD)/tarazed_sqe/6_final.v $(SCAN_NETLISTS_sqe_slice) $(SCAN_NETLISTS_sqe_copy)

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad random-start limits drc-whole drc-whole-bad $(foreach level,$(LEVELS),$(level)-scan-shift $(level)-xcheck)

scan-shift: $(addsuffix -scan-shift,$(LEVELS))
xcheck: $(addsuffix -xcheck,$(LEVELS))

define check_rules
$(1)-scan-shift: $$(SCAN_NETLISTS_$(1))
	$$(SCAN_CHAINS) --top $(1) $$(addprefix --netlist ,$$^) $$(SCAN_SOURCES) --bench tb/scan/tb_scan_$(1).sv \
		--out $$(CHECKS_OUT)/scan/$(1) --models $$(SCAN_MODELS)
	@$$(call netlist_sim_run,$$(CHECKS_OUT)/scan/$(1)/scan.f) > $$(CHECKS_OUT)/scan/$(1)/shift.log 2>&1; \
		status=$$$$?; grep -E '^chain|^scan_out|scan shift|ERROR' $$(CHECKS_OUT)/scan/$(1)/shift.log; exit $$$$status

$(1)-xcheck:
	$$(call sim_run,tb/xcheck/$(1).f)
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# chain 1 of the copy partition fed from chain 0's input: the trace and the shift must both fail it
SCAN_BAD = $(CHECKS_OUT)/scan/bad
scan-shift-bad: $(SCAN_NETLISTS_sqe_copy)
	@mkdir -p $(SCAN_BAD)
	python3 tests/cases/scan_bad/cross_chains.py $< $(SCAN_BAD)/6_final.v --chain 1 --source 0
	@if $(SCAN_CHAINS) --top sqe_copy --netlist $(SCAN_BAD)/6_final.v $(SCAN_SOURCES) --bench tb/scan/tb_scan_sqe_copy.sv \
		--out $(SCAN_BAD) --models $(SCAN_MODELS); then echo "scan chains passed a crossed chain"; exit 1; fi
	@$(call netlist_sim_run,$(SCAN_BAD)/scan.f) > $(SCAN_BAD)/shift.log 2>&1; status=$$?; \
		grep -E '^chain|scan shift|ERROR' $(SCAN_BAD)/shift.log; \
		if [ $$status -eq 0 ] || ! grep -q '^chain  1 .*FAIL' $(SCAN_BAD)/shift.log; then \
		echo "scan shift did not fail the crossed chain"; exit 1; fi
	@echo "scan chains and shift failed the crossed chain, as they must"

# the request valid of each level left unknown must make a control output unknown
xcheck-bad:
	@mkdir -p $(CHECKS_OUT)/xcheck
	@for level in $(LEVELS); do \
		log=$(CHECKS_OUT)/xcheck/bad-$$level.log; \
		$(call sim_run,tests/cases/xcheck_bad/$$level.f) > $$log 2>&1; status=$$?; \
		grep 'FAIL control' $$log; \
		if [ $$status -eq 0 ] || ! grep -q 'FAIL control' $$log; then echo "xcheck $$level passed an unknown valid"; exit 1; fi; \
	done
	@echo "xcheck failed every level with an unknown valid, as it must"

# the top's bench from random contents of the design's registers, so that no check judges state before reset
RANDOM_STARTS := 1 2 3 4 5 6
random-start:
	@mkdir -p $(CHECKS_OUT)/random
	@for start in $(RANDOM_STARTS); do \
		log=$(CHECKS_OUT)/random/idle-$$start.log; \
		$(call random_start_sim_run,tb/top/tarazed_sqe.f,$$start,tarazed_sqe) +test=idle > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
		echo "random start $$start: $$(tail -1 $$log)"; \
	done

# the kit's deck on the whole top stream: the sign-off draws a fifth of the windows, this covers them all.
# The deck's rules are split into parts by layer, which run side by side. A part runs in the deck's own
# hierarchical mode, or flat in 100 um tiles with 2 um borders where one of its rules stood for an hour in
# that mode (run record drc-whole-1). The latch-up rule ACTIVE.LUP.1 did not finish on the whole top in
# either mode, so the stricter latch-up reach check runs in its place. A marker of a rule beyond the
# classes that the top's sign-off run counts as stock fails, and so does a rule of the deck that no part
# ran. The whole deck takes over an hour, so it is not in ci. These targets read the stream that is there
# and never rebuild it, so that they can run beside the sign-off on its build.
# The enclosure rules of V0 and V1 on M1 and M2 and the LIG to gate spacing pair thousands of vias or
# contacts with one long supply rail or gate line, and their time grows faster than the length of rail
# in one tile. The parts of LISD, LIG, V0 and M2 run in 20 um tiles, the other V1 rules in 10 um and
# V1.M1.EN.1 on its own in 5 um tiles. Every border is at least 0.5 um, far above the 31 nm that the
# widest of these rules measures.
DRC_OUT := $(CHECKS_OUT)/drc
DRC_GDS := $(BUILD)/tarazed_sqe/views/tarazed_sqe.gds
DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_THREADS ?= 2
DRC_PARTS := well_fin_gate active select lisd_lig v0_space v0_enclosure m1 m2 v1 v1_m1 v2_m3_v3 upper
DRC_RULES_well_fin_gate := ^(WELL|FIN|GATE)\.
DRC_RULES_active := ^(ACTIVE\.(?!LUP)|SRAM\.ACTIVE)
DRC_RULES_select := ^((GCUT|NSELECT|PSELECT|VT|SDT)\.|SRAM\.(?!ACTIVE))
DRC_RULES_lisd_lig := ^(LISD|LIG)\.
DRC_RULES_v0_space := ^V0\.[WS]\.
DRC_RULES_v0_enclosure := ^V0\.(?![WS]\.)
DRC_RULES_m1 := ^M1\.
DRC_RULES_m2 := ^M2\.
DRC_RULES_v1 := ^V1\.(?!M1\.)
DRC_RULES_v1_m1 := ^V1\.M1\.
DRC_RULES_v2_m3_v3 := ^(V2|M3|V3)\.
DRC_RULES_upper := ^(M[4-9]|V[4-9]|PAD|GRID)
DRC_TILES := -rd mode=tiles -rd tile_um=100 -rd border_um=2
DRC_TILES_20 := -rd mode=tiles -rd tile_um=20 -rd border_um=1
DRC_MODE_select := $(DRC_TILES)
DRC_MODE_lisd_lig := $(DRC_TILES_20)
DRC_MODE_v0_space := $(DRC_TILES_20)
DRC_MODE_v0_enclosure := $(DRC_TILES_20)
DRC_MODE_m2 := $(DRC_TILES_20)
DRC_MODE_v1 := -rd mode=tiles -rd tile_um=10 -rd border_um=1
DRC_MODE_v1_m1 := -rd mode=tiles -rd tile_um=5 -rd border_um=0.5
DRC_THREADS_select := 4
$(foreach part,lisd_lig v0_space v0_enclosure m2 v1 v1_m1,$(eval DRC_THREADS_$(part) := 4))
.PHONY: $(addprefix drc-part-,$(DRC_PARTS)) latchup-reach latchup-reach-bad
$(addprefix drc-part-,$(DRC_PARTS)): drc-part-%:
	@test -f $(DRC_GDS) || { echo "drc part $*: no top stream $(DRC_GDS)"; exit 1; }
	@rm -rf $(DRC_OUT)/$* && mkdir -p $(DRC_OUT)/$*
	@cd $(DRC_OUT)/$* && sha256sum $(abspath $(DRC_GDS)) > gds.sha256 && \
	/usr/bin/time -v klayout -b -r $(CURDIR)/scripts/drc_deck.drc -rd deck=$(DRC_DECK) -rd 'rules=$(DRC_RULES_$*)' \
		$(or $(DRC_MODE_$*),-rd mode=deep) -rd thread_count=$(or $(DRC_THREADS_$*),$(DRC_THREADS)) \
		-rd in_gds=$(abspath $(DRC_GDS)) -rd report_file=$(abspath $(DRC_OUT))/$*/tarazed_sqe.lyrdb > deck.log 2> time.log && \
	grep -q '^DECK FINISHED' deck.log && echo "drc part $*: $$(grep -c '^RULE RAN' deck.log) rules run" || \
	{ echo "drc part $*: the deck did not finish, see $(DRC_OUT)/$*/deck.log"; exit 1; }
latchup-reach:
	@test -f $(DRC_GDS) || { echo "latch-up reach: no top stream $(DRC_GDS)"; exit 1; }
	@rm -rf $(DRC_OUT)/latchup && mkdir -p $(DRC_OUT)/latchup
	@cd $(DRC_OUT)/latchup && sha256sum $(abspath $(DRC_GDS)) > gds.sha256 && \
	/usr/bin/time -v klayout -b -r $(CURDIR)/scripts/latchup_reach.drc -rd thread_count=$(DRC_THREADS) \
		-rd in_gds=$(abspath $(DRC_GDS)) -rd report_file=$(abspath $(DRC_OUT))/latchup/tarazed_sqe.lyrdb > check.log 2> time.log && \
	grep -q '^LATCHUP FINISHED' check.log && echo "latch-up reach: $$(grep -c '<item>' tarazed_sqe.lyrdb) markers" || \
	{ echo "latch-up reach: the check did not finish, see $(DRC_OUT)/latchup/check.log"; exit 1; }
drc-whole:
	$(MAKE) -j $(words $(DRC_PARTS) latchup) --no-print-directory $(addprefix drc-part-,$(DRC_PARTS)) latchup-reach
	python3 scripts/drc_rules.py $(foreach part,$(DRC_PARTS),$(DRC_OUT)/$(part)/tarazed_sqe.lyrdb) \
		--logs $(foreach part,$(DRC_PARTS),$(DRC_OUT)/$(part)/deck.log) --stand-in ACTIVE.LUP.1=$(DRC_OUT)/latchup/tarazed_sqe.lyrdb \
		--stock $(BUILD)/signoff/tarazed_sqe-full/drc/violations.txt

# a made-up layout with an n and a p device 45 um from their taps, and two within 10 um: exactly the far two fail
latchup-reach-bad:
	@mkdir -p $(CHECKS_OUT)/latchup-bad && cd $(CHECKS_OUT)/latchup-bad && \
	klayout -b -r $(CURDIR)/scripts/latchup_case.rb -rd out=$(abspath $(CHECKS_OUT))/latchup-bad/case.gds && \
	klayout -b -r $(CURDIR)/scripts/latchup_reach.drc -rd thread_count=1 -rd in_gds=$(abspath $(CHECKS_OUT))/latchup-bad/case.gds \
		-rd report_file=$(abspath $(CHECKS_OUT))/latchup-bad/case.lyrdb > check.log 2>&1 && grep -q '^LATCHUP FINISHED' check.log
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	found = sorted(set(re.findall(r"<category>.(LATCHUP\.[NP]).</category>.*?polygon: \((-?[0-9.]+),", text, re.S))); \
	print("latch-up reach on the made-up layout:", found); \
	sys.exit(0 if found == [("LATCHUP.N", "45"), ("LATCHUP.P", "45")] else 1)' $(CHECKS_OUT)/latchup-bad/case.lyrdb || \
		{ echo "latch-up reach did not fail exactly the two far devices"; exit 1; }
	@echo "latch-up reach failed the made-up layout's far devices, as it must"

drc-whole-bad:
	@if python3 scripts/drc_rules.py tests/cases/drc_bad/whole.lyrdb --stock tests/cases/drc_bad/stock.txt; then \
		echo "drc-whole passed a class beyond the stock ones"; exit 1; fi
	@if python3 scripts/drc_rules.py $(addprefix tests/cases/drc_bad/parts/,lower.lyrdb upper.lyrdb) \
		--logs $(addprefix tests/cases/drc_bad/parts/,lower.log upper.log) --stock tests/cases/drc_bad/stock.txt; then \
		echo "drc-whole passed a split run that left a rule unrun"; exit 1; fi
	@echo "drc-whole failed the made-up reports, as it must"

# the scheduler's limit on picks of the READ last loaded into a bypass entry; the bad input is a
# scheduler built with a limit of 30, which the bench must fail
.PHONY: fresh-limit fresh-limit-bad
fresh-limit:
	@mkdir -p $(CHECKS_OUT)
	@$(call sim_run,tb/slice/sqe_slice_sched.f) > $(CHECKS_OUT)/fresh-limit.log 2>&1 && grep -q '^BENCH PASS' $(CHECKS_OUT)/fresh-limit.log || \
		{ tail -5 $(CHECKS_OUT)/fresh-limit.log; echo "fresh-limit: FAIL"; exit 1; }
	@grep '^passes\|^alone\|^pointer\|^erase\|^program' $(CHECKS_OUT)/fresh-limit.log; echo "fresh-limit: BENCH PASS"
fresh-limit-bad:
	@mkdir -p $(CHECKS_OUT)
	@if $(call param_sim_run,tb/slice/sqe_slice_sched.f,DUT_FRESH_PASSES=30) > $(CHECKS_OUT)/fresh-limit-bad.log 2>&1; then \
		echo "fresh-limit passed a scheduler with a limit of 30"; exit 1; fi
	@grep -q 'expected 31' $(CHECKS_OUT)/fresh-limit-bad.log || { tail -5 $(CHECKS_OUT)/fresh-limit-bad.log; exit 1; }
	@echo "fresh-limit failed a scheduler with a limit of 30, as it must"

# the top bench's directed cases of the known limits C3, C4 and F7, and of writes to idle, empty dies after
# a level fall, at a grant and after a stall, against the specification's 10-cycle bound. A case that
# misses it passes here only while signoff/pending lists its row tarazed_sqe-limits-<case>, and any other
# failure of the run fails the target.
LIMITS_MISS := : limits \([a-z_]*\): .*, more than 10$$
limits:
	@mkdir -p $(CHECKS_OUT)
	@log=$(CHECKS_OUT)/limits.log; \
	if $(call sim_run,tb/top/tarazed_sqe.f) +test=limits > $$log 2>&1; then grep -h '^FIGURE' $$log; echo "limits: BENCH PASS"; exit 0; fi; \
	grep -h '^FIGURE' $$log; \
	if grep 'ERROR' $$log | grep -v '$(LIMITS_MISS)' | grep .; then tail -5 $$log; exit 1; fi; \
	status=0; for case in $$(sed -n 's/.*$(LIMITS_MISS)/\1/p' $$log | sort -u); do \
		if grep -q "^tarazed_sqe-limits-$$case " signoff/pending; then \
			echo "limits $$case: listed miss:"; grep "^tarazed_sqe-limits-$$case " signoff/pending; \
		else echo "limits $$case: a miss that signoff/pending does not list"; status=1; fi; \
	done; \
	if ! grep -q '$(LIMITS_MISS)' $$log; then tail -5 $$log; status=1; fi; \
	exit $$status

# the top bench's run case5 alone (reads held at throttle level 2, with its figures)
.PHONY: case5
case5:
	@mkdir -p $(CHECKS_OUT)
	@$(call sim_run,tb/top/tarazed_sqe.f) +test=case5 +seed=1 > $(CHECKS_OUT)/case5.log 2>&1; status=$$?; \
		grep -h '^FIGURE\|ERROR' $(CHECKS_OUT)/case5.log; tail -1 $(CHECKS_OUT)/case5.log; exit $$status

# the cases added with release 1.3, run on the RTL of release 1.2, where each must fail with its message.
# That RTL is the tree's with tests/cases/release_1_2/rtl.patch taken back; make release-1.2-patch writes
# the patch from commit cb28d5c, whose RTL is release 1.2's
RTL_12 := $(BUILD)/release-1.2
RTL_12_PATCH := tests/cases/release_1_2/rtl.patch
RTL_12_CASES := tests/cases/release_1_2/faults.txt
.PHONY: release-1.2-patch faults-1.2 faults-1.2-bad
release-1.2-patch:
	{ echo "RTL change from release 1.2 (commit cb28d5c) to the tree, written by make release-1.2-patch"; \
		git diff cb28d5c -- rtl; } > tests/cases/release_1_2/rtl.patch
$(RTL_12)/.tree: $(RTL_12_PATCH) $(shell git ls-files rtl tb views)
	rm -rf $(RTL_12) && mkdir -p $(RTL_12)
	git ls-files -z rtl tb views | xargs -0 cp --parents -t $(RTL_12)
	if [ -s $(RTL_12_PATCH) ]; then patch -d $(RTL_12) -R -p1 -s < $(RTL_12_PATCH); fi
	touch $@
faults-1.2: $(RTL_12)/.tree
	@status=0; runs=0; logs=$(abspath $(RTL_12))/logs; rm -rf $$logs; mkdir -p $$logs; \
	while IFS='|' read -r list args text; do \
		list=$$(echo $$list); args=$$(echo $$args); text=$$(echo "$$text" | sed 's/^ *//;s/ *$$//'); \
		case "$$list" in ''|'#'*) continue;; esac; \
		log=$$logs/$$(echo "$$list $$args" | tr -c 'a-z0-9_\n' '_').log; \
		if [ ! -f $$log ]; then runs=$$((runs + 1)); \
			( $(call sim_run_at,$(RTL_12),$$list) $$args ) > $$log 2>&1; \
			if grep -q '^BENCH PASS' $$log; then echo "$$list $$args passed on the RTL of release 1.2"; status=1; fi; fi; \
		if grep "ERROR" $$log | grep -qF -- "$$text"; then echo "fails on release 1.2: $$list $$args: $$text"; \
		else echo "MISSING on release 1.2: $$list $$args: $$text"; status=1; fi; \
	done < $(RTL_12_CASES); \
	[ $$runs -gt 0 ] || status=1; exit $$status
# the same on the tree's own RTL (no patch taken back), where the cases pass and the check must fail
faults-1.2-bad:
	@mkdir -p $(CHECKS_OUT)
	@if $(MAKE) --no-print-directory faults-1.2 RTL_12=$(BUILD)/release-1.2-bad RTL_12_PATCH=/dev/null \
		> $(CHECKS_OUT)/faults-1.2-bad.log 2>&1; then tail -5 $(CHECKS_OUT)/faults-1.2-bad.log; \
		echo "faults-1.2 passed on the tree's own RTL"; exit 1; fi
	@grep -c '^MISSING' $(CHECKS_OUT)/faults-1.2-bad.log
	@echo "faults-1.2 failed on the tree's own RTL, as it must"
