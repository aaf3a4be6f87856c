# ==============================================================================
# power.mk : power by unit, gate duty and workload phases (make include)
# ==============================================================================

POWER_DIR      ?= build/power
POWER_SIGNOFF  ?= $(or $(ECO_SIGNOFF_OUT),build/eco/signoff)
POWER_NETLIST  ?= $(or $(ECO_DIR),build/eco)/eco.v
POWER_OUT      ?= $(POWER_DIR)/units
POWER_GROUPS   ?= 30
POWER_CASES    ?= $(POWER_DIR)/cases
POWER_UNITS     = python3 scripts/power_units.py

.PHONY: power-report power-report-lp power-report-fail power-report-copy-fail gate-duty gate-duty-fail \
        workload-phases workload-phases-fail workload-phases-bench workload-phases-run

# ------------------------------------------------------------------------------
# Power by unit and class
# ------------------------------------------------------------------------------
# Sign-off's instance power of one level, split by unit and class and held
# to the level's reported figures within 0.1 %.
power-report:
	$(POWER_UNITS) report --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --out $(POWER_OUT) \
	    --activity $(POWER_SIGNOFF)/activity/activity.tcl --groups $(POWER_GROUPS)

# The same for the power derivative, beside btr_eco's
power-report-lp:
	@$(MAKE) --no-print-directory power-report POWER_SIGNOFF=$(LP_SIGNOFF_OUT) \
	    POWER_NETLIST=$(LP_FLOW_DIR)/btr.v POWER_OUT=$(POWER_DIR)/units_lp

# $(1) case, $(2) command, $(3) messages that its log must hold, separated
# by '|'
define power_expect_fail
	@mkdir -p $(POWER_CASES)
	@$(2) > $(POWER_CASES)/$(1).log 2>&1; status=$$?; \
	    grep 'FAIL' $(POWER_CASES)/$(1).log; \
	    if [ $$status -eq 0 ]; then echo "$(1): passed a bad input"; exit 1; fi; \
	    printf '%s\n' '$(strip $(3))' | tr '|' '\n' | sed 's/^ *//; s/ *$$//' > $(POWER_CASES)/$(1).want; \
	    while read -r message; do \
	        grep -q -- "FAIL.*$$message" $(POWER_CASES)/$(1).log \
	            || { echo "$(1): failed without the message '$$message'"; exit 1; }; \
	    done < $(POWER_CASES)/$(1).want; \
	    echo "$(1): bad input rejected"
endef

# The small case of tests/cases has a line with spaces for tabs in its
# table, a netlist instance missing from it and figures that its lines do
# not add up to.
power-report-fail:
	$(call power_expect_fail,power_case,$(POWER_UNITS) report --signoff tests/cases/power_broken \
	    --netlist tests/cases/power_broken.v --out $(POWER_CASES)/case,\
	    lines not read: line 5 | 2 instances of the netlist are missing from the power table: _2_ \
	    | combinational_power_mw: .* over 0.1%)

# A copy of the level's own table with one figure garbled and one gate
# instance dropped
power-report-copy-fail:
	@test -s $(POWER_SIGNOFF)/power/instances.tsv \
	    || { echo "power-report-copy-fail: no $(POWER_SIGNOFF)/power/instances.tsv"; exit 1; }
	@rm -rf $(POWER_CASES)/copy && mkdir -p $(POWER_CASES)/copy/power
	@cp $(POWER_SIGNOFF)/report.json $(POWER_CASES)/copy/
	@cp $(POWER_SIGNOFF)/power/clocks.log $(POWER_CASES)/copy/power/
	@awk -F'\t' 'BEGIN { OFS = "\t" } \
	    NR > 1 && $$2 == "sg13g2_slgcp_1" && !dropped { dropped = 1; next } \
	    NR > 1 && $$2 == "sg13g2_sdfrbp_1" && !garbled { sub(/e-/, "e+", $$6); garbled = 1 } \
	    { print }' $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_CASES)/copy/power/instances.tsv
	$(call power_expect_fail,power_copy,$(POWER_UNITS) report --signoff $(POWER_CASES)/copy \
	    --netlist $(POWER_NETLIST) --out $(POWER_CASES)/copy/units,\
	    total is not the sum of its parts | 2 instances of the netlist are missing from the power table)

# ------------------------------------------------------------------------------
# Clock-gate duty
# ------------------------------------------------------------------------------
gate-duty:
	$(POWER_UNITS) duty --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	    --power $(POWER_SIGNOFF)/power/instances.tsv --out $(POWER_DIR)/duty.tsv

# An activity file with a line cut short and a gate whose clock pin has no
# activity
gate-duty-fail:
	$(call power_expect_fail,gate_duty,$(POWER_UNITS) duty --activity tests/cases/power_broken/activity/activity.tcl,\
	    lines not read: line 7 | u_b.u_gate.u_cell has no activity on CLK)

# ------------------------------------------------------------------------------
# Workload phases
# ------------------------------------------------------------------------------
# The locked bench under a testbench that counts the core cycles of each
# phase and the enable of each clock gate in one run. PHASES_LEVEL=btr_lp
# takes the patched RTL of the power derivative.
PHASES_LEVEL ?= btr
PHASES_RUN   ?= workload
PHASES_ARGS  ?= +period_ns=8.70
PHASES_WORK  ?= $(POWER_DIR)/phases_$(PHASES_LEVEL)
PHASES_RTL    = $(if $(filter btr_lp,$(PHASES_LEVEL)),$(LP_RTL_FILES),$(RTL_FILES))
PHASES_BENCH  = $(PHASES_WORK)/bench
PHASES_LOG   ?= $(PHASES_WORK)/$(PHASES_RUN).log

# The simulator's Verilator-compatible front end, as in scripts/lockstep.mk
VERILATE ?= verilator

# $(1) plusargs of the run
define phases_run
	@test -x $(PHASES_BENCH) || { echo "workload-phases: FAIL: no bench in $(PHASES_WORK)"; exit 1; }
	@$(PHASES_BENCH) +test=$(PHASES_RUN) $(1) > $(PHASES_LOG) 2>&1; \
	    grep -E '^(PHASE|OVERLAP|LOADING|TRANSFERS|ENABLE|SUMMARY|BENCH)' $(PHASES_LOG); \
	    grep -q '^BENCH PASS' $(PHASES_LOG) \
	        || { echo "workload-phases: FAIL: the bench did not pass"; exit 1; }; \
	    grep -q '^PHASES PASS' $(PHASES_LOG) \
	        || { echo "workload-phases: FAIL: no complete phase count"; exit 1; }
endef

workload-phases-bench: $(if $(filter btr_lp,$(PHASES_LEVEL)),lp-rtl)
	@case "$(PHASES_LEVEL)" in btr|btr_lp) ;; *) echo "workload-phases: PHASES_LEVEL is btr or btr_lp"; exit 1;; esac
	@mkdir -p $(PHASES_WORK) && rm -f $(PHASES_BENCH)
	@echo "workload-phases: building $(PHASES_LEVEL) in $(PHASES_WORK)"
	@$(VERILATE) --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --top-module btr_phases_tb -Itests/cases -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	    --Mdir $(PHASES_WORK) -o bench $(SRAM_MODELS) tb/sg13g2_slgcp_1.sv tb/btr_model.sv $(PHASES_RTL) \
	    tb/btr_env.sv tb/btr_tb.sv tb/btr_phases_tb.sv > $(PHASES_WORK)/build.log 2>&1 \
	    || { tail -20 $(PHASES_WORK)/build.log; echo "workload-phases: build failed"; exit 1; }

workload-phases: workload-phases-bench
	$(call phases_run,$(PHASES_ARGS))

# A run cut short by its watchdog must give no phase shares.
workload-phases-fail: workload-phases-bench
	$(call power_expect_fail,workload_phases,$(MAKE) --no-print-directory workload-phases-run \
	    PHASES_RUN=$(PHASES_RUN) PHASES_LEVEL=$(PHASES_LEVEL) PHASES_LOG=$(PHASES_WORK)/cut_short.log \
	    PHASES_ARGS='$(PHASES_ARGS) +watchdog_us=20',the bench did not pass)

workload-phases-run:
	$(call phases_run,$(PHASES_ARGS))
