# ==============================================================================
# ingest_cases.mk : ingest cases on every level's RTL (make include)
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
INGEST_BENCH_DIR     ?= build/ingest/tb
INGEST_BENCH_PATCHES := $(sort $(wildcard tests/ingest/*.patch))
INGEST_BENCH_FILES   := tb/btr_model.sv tb/btr_env.sv tb/btr_tb.sv tests/cases/btr_cases.svh
INGEST_WORK_DIR      ?= build/ingest_work
INGEST_CASES         ?= abandon_free single_beat_frame
INGEST_SEEDS         ?= 1 2 3 4
INGEST_JOBS          ?= 4
INGEST_THREADS       ?= 1
INGEST_TIMEOUT       ?= 300
INGEST_CELLS          = $(SRAM_MODELS) tb/sg13g2_slgcp_1.sv

# The thread counts given last on the line win over those of SIM.
INGEST_SIM ?= $(SIM) --threads $(INGEST_THREADS) --build-threads $(INGEST_THREADS)

# Levels as LEVEL:RTL:BENCH. Each level's sign-off configuration names its
# design file, whose first clock gives the period of its runs, as sign-off
# gives it. btr_eco and btr_150 take btr's RTL and bench.
INGEST_LP_DIR ?= $(LP_DIR)
INGEST_FE_DIR ?= $(FE_DIR)
INGEST_MO_DIR ?= $(MO_DIR)
INGEST_LEVELS  = btr:rtl:$(INGEST_BENCH_DIR) btr_eco:rtl:$(INGEST_BENCH_DIR) btr_150:rtl:$(INGEST_BENCH_DIR) \
                 btr_lp:$(INGEST_LP_DIR)/rtl:$(INGEST_BENCH_DIR) btr_fe:$(INGEST_FE_DIR)/rtl:$(INGEST_FE_DIR)/tb \
                 btr_mo:$(INGEST_MO_DIR)/rtl:$(INGEST_MO_DIR)/tb

# Bad inputs as PATCH:CASE, each fault put back into a copy of every base
# below, and the line that its case must print
INGEST_FAULTS      ?= tests/cases/ingest_late_free.patch:abandon_free tests/cases/ingest_sob_eob.patch:single_beat_frame
INGEST_FAULT_BASES  = $(filter btr:% btr_lp:% btr_fe:% btr_mo:%,$(INGEST_LEVELS))
INGEST_FAULT_CASE   = $(lastword $(subst :, ,$(fault)))
INGEST_EXPECT_abandon_free      = MISMATCH DROPS expected 00000001, seen 00000002
INGEST_EXPECT_single_beat_frame = MISMATCH dmd_valid with no burst expected

INGEST_ERRORS = MISMATCH|%Error|Assertion failed|^ERROR|^FATAL|: error:

.PHONY: ingest-bench ingest-levels check-ingest-cases check-ingest-cases-fail

# ------------------------------------------------------------------------------
# Patched bench
# ------------------------------------------------------------------------------
# The locked bench stays as released. A patch applies to the copy of the
# one file it names, with no fuzz; a copied file is rewritten only when its
# content changes. Each call patches in a folder of its own and moves a
# changed file into place whole, so calls may overlap.
ingest-bench:
	@test -n "$(INGEST_BENCH_PATCHES)" || { echo "ingest-bench: no patch in tests/ingest"; exit 1; }
	@mkdir -p $(INGEST_BENCH_DIR) && tmp=$$(mktemp -d $(INGEST_BENCH_DIR).new.XXXXXX) || exit 1; \
	trap 'rm -rf $$tmp' EXIT; \
	cp $(INGEST_BENCH_FILES) $$tmp/ || exit 1; \
	for patch in $(INGEST_BENCH_PATCHES); do \
	    file=$$(sed -n 's|^+++ b/.*/||p' $$patch | head -1); \
	    test -s $$tmp/$$file || { echo "ingest-bench: $$patch names no bench file"; exit 1; }; \
	    patch -s --fuzz=0 --no-backup-if-mismatch $$tmp/$$file < $$patch \
	        || { echo "ingest-bench: $$patch does not apply"; exit 1; }; \
	done; \
	for file in $(notdir $(INGEST_BENCH_FILES)); do \
	    cmp -s $$tmp/$$file $(INGEST_BENCH_DIR)/$$file || mv $$tmp/$$file $(INGEST_BENCH_DIR)/$$file || exit 1; \
	done
	@echo "ingest-bench: $(words $(INGEST_BENCH_PATCHES)) patches applied in $(INGEST_BENCH_DIR)"

# The derived levels' RTL and benches, by their own targets
ingest-levels: ingest-bench
	@$(MAKE) --no-print-directory lp-rtl fe-rtl fe-bench mo-rtl mo-bench \
	    LP_DIR=$(INGEST_LP_DIR) FE_DIR=$(INGEST_FE_DIR) MO_DIR=$(INGEST_MO_DIR)

# ------------------------------------------------------------------------------
# Run steps
# ------------------------------------------------------------------------------
# $(1) target, $(2) folder. Reads $(2)/levels.txt, a line a level: name,
# RTL folder, bench folder and cases. Writes $(2)/runs.txt, a line a run:
# name, RTL folder, bench folder, period, case and seed. Every input must
# be there.
define ingest_plan
	@test -n "$(SIM)" || { echo "$(1): FAIL: SIM is not set (tools/tools.mk)"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "$(1): FAIL: no RTL files in design.json"; exit 1; }
	@test -n "$(SRAM_MODELS)" || { echo "$(1): FAIL: no SRAM models (scripts/checks.mk)"; exit 1; }
	@test -n "$(strip $(INGEST_SEEDS))" || { echo "$(1): FAIL: no seed"; exit 1; }
	@for file in $(INGEST_CELLS); do \
	    test -s $$file || { echo "$(1): FAIL: $$file is missing"; exit 1; }; \
	done
	@test -s $(2)/levels.txt || { echo "$(1): FAIL: no level to run"; exit 1; }
	@while read -r name rtl bench cases; do \
	    design=$$(sed -n 's/^design *= *"\(.*\)"/\1/p' signoff/$$name.toml 2>/dev/null); \
	    period=$$(python3 -c 'import json, sys; clock = json.load(open(sys.argv[1]))["clocks"][0]; \
	        assert clock["port"] == "core_clk"; print(clock["period_ns"])' "$$design" 2>/dev/null) \
	        || { echo "$(1): FAIL: no core_clk period for $$name in '$$design'" >&2; exit 1; }; \
	    for file in $(addprefix $$rtl/,$(notdir $(RTL_FILES))) \
	                $$bench/btr_model.sv $$bench/btr_env.sv $$bench/btr_tb.sv $$bench/btr_cases.svh; do \
	        test -s $$file || { echo "$(1): FAIL: $$file is missing" >&2; exit 1; }; \
	    done; \
	    test -n "$$cases" || { echo "$(1): FAIL: no case for $$name" >&2; exit 1; }; \
	    for test in $$cases; do \
	        grep -q "\"$$test\": *case_" $$bench/btr_cases.svh \
	            || { echo "$(1): FAIL: $$bench/btr_cases.svh has no case $$test" >&2; exit 1; }; \
	        for seed in $(INGEST_SEEDS); do \
	            echo "$${name}_$${test}_$$seed $$rtl $$bench $$period $$test $$seed"; \
	        done; \
	    done; \
	done < $(2)/levels.txt > $(2)/runs.txt
endef

# $(1) folder. Runs the lines of $(1)/runs.txt, INGEST_JOBS at a time;
# each leaves its log, and its exit status and seconds in NAME.status.
define ingest_simulate
	@echo "$$(wc -l < $(1)/runs.txt) runs, $(INGEST_JOBS) at a time, logs in $(1)/logs"
	@xargs -P $(INGEST_JOBS) -L 1 sh -c 'name=$$1; rtl=$$2; bench=$$3; period=$$4; test=$$5; seed=$$6; \
	    start=$$(date +%s); \
	    { printf "%s\n" $(INGEST_CELLS) $$bench/btr_model.sv; \
	      for file in $(notdir $(RTL_FILES)); do echo $$rtl/$$file; done; \
	      printf "%s\n" $$bench/btr_env.sv $$bench/btr_tb.sv; } > $(1)/logs/$$name.f; \
	    timeout $(INGEST_TIMEOUT) $(INGEST_SIM) --timescale 1ns/1ps -DFUNCTIONAL -I$$bench $(SIM_TOP) btr_tb \
	        -f $(1)/logs/$$name.f +test=$$test +seed=$$seed +period_ns=$$period \
	        > $(1)/logs/$$name.log 2>&1 < /dev/null; \
	    echo $$? $$(( $$(date +%s) - start )) > $(1)/logs/$$name.status' sh < $(1)/runs.txt
endef

# Shell lines that read one run's outcome from its log and status
define ingest_outcome
	log=$(1)/logs/$$name.log; \
	read -r status seconds < $(1)/logs/$$name.status 2>/dev/null || { status=none; seconds=0; }; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -1); \
	summary=$$(grep -E "^SUMMARY test=$$test seed=$$seed " $$log 2>/dev/null | tail -1); \
	bursts=$$(echo "$$summary" | sed -n 's/.* bursts=\([0-9]*\) .*/\1/p'); \
	drops=$$(echo "$$summary" | sed -n 's/.* drops=\([0-9]*\) .*/\1/p'); \
	closing=$$(grep -c -E "cycle [0-9]+ $$test: " $$log 2>/dev/null); \
	errors=$$(grep -c -E '$(INGEST_ERRORS)' $$log 2>/dev/null); \
	case $$status in \
	    0) ending="exit 0" ;; \
	    124) ending="timed out after $(INGEST_TIMEOUT) s" ;; \
	    *) ending="exit $$status" ;; \
	esac
endef

# ------------------------------------------------------------------------------
# Cases on every level
# ------------------------------------------------------------------------------
# A run passes with exit 0, BENCH PASS as its verdict, its summary, the
# case's closing note and no error line.
check-ingest-cases: ingest-levels
	@rm -rf $(INGEST_WORK_DIR)/cases && mkdir -p $(INGEST_WORK_DIR)/cases/logs
	@date +%s > $(INGEST_WORK_DIR)/cases/start
	@for level in $(INGEST_LEVELS); do \
	    rest=$${level#*:}; echo "$${level%%:*} $${rest%%:*} $${rest#*:} $(INGEST_CASES)"; \
	done > $(INGEST_WORK_DIR)/cases/levels.txt
	$(call ingest_plan,check-ingest-cases,$(INGEST_WORK_DIR)/cases)
	$(call ingest_simulate,$(INGEST_WORK_DIR)/cases)
	@failed=0; total=0; \
	while read -r name rtl bench period test seed; do \
	    total=$$((total + 1)); \
	    $(call ingest_outcome,$(INGEST_WORK_DIR)/cases); \
	    echo "check-ingest-cases: $${name%_$${test}_$$seed} $$test seed $$seed at $$period ns: $${verdict:-no verdict}," \
	         "$${bursts:-no} bursts, DROPS $${drops:-unknown}, $$ending, $$seconds s"; \
	    grep -m3 -E '$(INGEST_ERRORS)' $$log | sed 's/^/    /'; \
	    if [ "$$verdict" != "BENCH PASS" ] || [ -z "$$summary" ] || [ "$$closing" -ne 1 ] || \
	       [ "$$errors" -ne 0 ] || [ "$$status" != 0 ]; then failed=$$((failed + 1)); fi; \
	done < $(INGEST_WORK_DIR)/cases/runs.txt; \
	seconds=$$(( $$(date +%s) - $$(cat $(INGEST_WORK_DIR)/cases/start) )); \
	if [ $$total -eq 0 ]; then echo "check-ingest-cases: FAIL: no run"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "check-ingest-cases: FAIL: $$failed of $$total runs failed ($$seconds s)"; exit 1; fi; \
	echo "check-ingest-cases: PASS: $$total runs of $(words $(INGEST_CASES)) cases on $(words $(INGEST_LEVELS)) levels ($$seconds s)"

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each fault patch goes into a copy of each base's RTL with no fuzz and
# must change it. Its case must then end with BENCH FAIL and the expected
# line, on every seed; a time-out, a crash or a pass is no caught fault.
check-ingest-cases-fail: ingest-levels
	@rm -rf $(INGEST_WORK_DIR)/fail && mkdir -p $(INGEST_WORK_DIR)/fail/logs
	@date +%s > $(INGEST_WORK_DIR)/fail/start
	@for fault in $(INGEST_FAULTS); do \
	    patch=$${fault%%:*}; test=$${fault#*:}; \
	    test -s $$patch || { echo "check-ingest-cases-fail: FAIL: $$patch is missing"; exit 1; }; \
	    for base in $(INGEST_FAULT_BASES); do \
	        name=$${base%%:*}; rest=$${base#*:}; rtl=$${rest%%:*}; bench=$${rest#*:}; \
	        copy=$(INGEST_WORK_DIR)/fail/$${name}_$$(basename $$patch .patch); \
	        mkdir -p $$copy/rtl; \
	        for file in $(notdir $(RTL_FILES)); do \
	            cp $$rtl/$$file $$copy/rtl/ || { echo "check-ingest-cases-fail: FAIL: $$rtl/$$file is missing"; exit 1; }; \
	        done; \
	        file=$$(sed -n 's|^+++ b/.*/||p' $$patch | head -1); \
	        patch -s --fuzz=0 --no-backup-if-mismatch $$copy/rtl/$$file < $$patch \
	            || { echo "check-ingest-cases-fail: FAIL: $$patch does not apply to $$rtl/$$file"; exit 1; }; \
	        if cmp -s $$rtl/$$file $$copy/rtl/$$file; then \
	            echo "check-ingest-cases-fail: FAIL: $$patch leaves $$rtl/$$file as it was"; exit 1; \
	        fi; \
	        echo "check-ingest-cases-fail: $$patch applied to $$rtl/$$file"; \
	        echo "$$name $$copy/rtl $$bench $$test" >> $(INGEST_WORK_DIR)/fail/levels.txt; \
	    done; \
	done
	$(call ingest_plan,check-ingest-cases-fail,$(INGEST_WORK_DIR)/fail)
	$(call ingest_simulate,$(INGEST_WORK_DIR)/fail)
	@printf '%s\n' $(foreach fault,$(INGEST_FAULTS),'$(INGEST_FAULT_CASE) $(INGEST_EXPECT_$(INGEST_FAULT_CASE))') \
	    > $(INGEST_WORK_DIR)/fail/expect.txt
	@missed=0; total=0; \
	while read -r name rtl bench period test seed; do \
	    total=$$((total + 1)); \
	    $(call ingest_outcome,$(INGEST_WORK_DIR)/fail); \
	    want=$$(sed -n "s/^$$test //p" $(INGEST_WORK_DIR)/fail/expect.txt); \
	    fault=$$(basename $$(dirname $$rtl)); \
	    line=$$(grep -m1 -F -- "$$want" $$log 2>/dev/null); \
	    if [ -n "$$want" ] && [ "$$verdict" = "BENCH FAIL" ] && [ -n "$$line" ] && [ -n "$$summary" ] && \
	       [ "$$status" != 124 ] && [ "$$status" != none ]; then \
	        echo "check-ingest-cases-fail: $$fault $$test seed $$seed: failed as it must, $$ending, $$seconds s"; \
	    else \
	        echo "check-ingest-cases-fail: $$fault $$test seed $$seed: MISSED: $${verdict:-no verdict}, $$ending," \
	             "$${want:+no line '$$want'}"; \
	        missed=$$((missed + 1)); \
	    fi; \
	    grep -m4 -E '$(INGEST_ERRORS)' $$log | sed 's/^/    /'; \
	done < $(INGEST_WORK_DIR)/fail/runs.txt; \
	seconds=$$(( $$(date +%s) - $$(cat $(INGEST_WORK_DIR)/fail/start) )); \
	if [ $$total -eq 0 ]; then echo "check-ingest-cases-fail: FAIL: no run"; exit 1; fi; \
	if [ $$missed -ne 0 ]; then echo "check-ingest-cases-fail: FAIL: $$missed of $$total faulty runs not caught ($$seconds s)"; exit 1; fi; \
	echo "check-ingest-cases-fail: PASS: all $$total faulty runs failed with the expected line ($$seconds s)"
