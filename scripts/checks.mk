# ==============================================================================
# checks.mk : the project's own checks (make include)
# ==============================================================================

FLOW_DIR    ?= build/flow
SYNTH_DIR   ?= build/syn
CHECKS_DIR  ?= build/checks
YOSYS       ?= yosys

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
SCAN_NETLIST  ?= $(FLOW_DIR)/btr.v
SCAN_CHAINS   ?= $(FLOW_DIR)/scan_chains.tsv
XPROP_NETLIST ?= $(FLOW_DIR)/btr.v
HOLD_DEF      ?= $(FLOW_DIR)/final.def
CLOCK_DB      ?= $(FLOW_DIR)/final.odb
CLOCK_ARGS    ?=
SCAN_ARGS     ?=

# The flow's extraction of the final layout serves every corner; without
# it the arrivals rest on the placement estimate.
CLOCK_SPEF ?= $(if $(and $(filter %/final.odb,$(CLOCK_DB)),$(wildcard $(FLOW_DIR)/final.spef)),\
              $(foreach corner,slow typ fast,$(corner)=$(FLOW_DIR)/final.spef))

SIM_ARGS = --sim='$(SIM)' --sim-top='$(SIM_TOP)' --sim-lib='$(SIM_LIB)' --sim-gates='$(SIM_GATES)'

define need_tool
	@test -n "$($(1))" || { echo "$(2): $(1) is not set (tools/tools.mk)"; exit 1; }
endef

.PHONY: own-checks check-scan check-xprop check-hold check-clocks check-scripts-fail

own-checks: check-scan check-xprop check-hold check-clocks

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check-scan:
	$(call need_tool,SIM,check-scan)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --work $(CHECKS_DIR)/scan --yosys '$(YOSYS)' $(SIM_ARGS) $(SCAN_ARGS)

check-xprop:
	$(call need_tool,SIM,check-xprop)
	python3 scripts/xprop.py --work $(CHECKS_DIR)/xprop_rtl $(SIM_ARGS)
	python3 scripts/xprop.py --netlist $(XPROP_NETLIST) --work $(CHECKS_DIR)/xprop_netlist $(SIM_ARGS)

check-hold:
	python3 scripts/hold_buffers.py $(HOLD_DEF)

check-clocks:
	$(call need_tool,ROUTER,check-clocks)
	python3 scripts/clock_report.py $(CLOCK_DB) --router '$(ROUTER)' $(addprefix --spef ,$(CLOCK_SPEF)) $(CLOCK_ARGS) \
	    --work $(CHECKS_DIR)/clocks --report $(CHECKS_DIR)/clocks/report.txt

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# Each check must reject its hand-written bad input of tests/cases with the
# message given here.
define expect_fail
	@mkdir -p $(CHECKS_DIR)/cases
	@$(2) > $(CHECKS_DIR)/cases/$(1).log 2>&1; status=$$?; \
	    grep 'FAIL' $(CHECKS_DIR)/cases/$(1).log | head -4; \
	    if [ $$status -eq 0 ]; then echo "$(1): passed a bad input"; exit 1; fi; \
	    grep -q -- "$(3)" $(CHECKS_DIR)/cases/$(1).log \
	        || { echo "$(1): failed without the message '$(3)'"; exit 1; }; \
	    echo "$(1): bad input rejected"
endef

check-scripts-fail:
	$(call need_tool,SIM,check-scripts-fail)
	$(call need_tool,ROUTER,check-scripts-fail)
	$(call expect_fail,scan_shift,python3 scripts/scan_shift.py --netlist tests/cases/scan_broken_chain.v \
	    --chains tests/cases/scan_broken_chain.tsv --work $(CHECKS_DIR)/cases/scan --yosys '$(YOSYS)' $(SIM_ARGS),\
	    chain 4: .* bits wrong at scan_out\[4\])
	$(call expect_fail,xprop,python3 scripts/xprop.py --fault tests/cases/xprop_forced_x.sv \
	    --work $(CHECKS_DIR)/cases/xprop $(SIM_ARGS),samples with an unknown control output)
	$(call expect_fail,hold_buffers,python3 scripts/hold_buffers.py tests/cases/hold_over_limit.def,\
	    of the cell area, over 8.0%)
	$(call expect_fail,clock_report,python3 scripts/clock_report.py tests/cases/clock_no_tree.def \
	    --sdc tests/cases/clock_no_tree.sdc --router '$(ROUTER)' --work $(CHECKS_DIR)/cases/clocks,\
	    no clock tree on core_clk)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# SRAM pin and correlator path slack of the final netlist, with sign-off's
# extracted parasitics of each corner, and the reset clear arcs into the
# SRAM pins, which sign-off's timer leaves out. Any negative slack fails.
PATHS_SIGNOFF ?= build/signoff/btr
PATHS_SDC     ?= constraints/btr_func.sdc
PATHS_OUT     ?= $(CHECKS_DIR)/paths
PATHS_NETLIST ?= $(FLOW_DIR)/btr.v

.PHONY: check-paths report-paths
check-paths:
	@mkdir -p $(PATHS_OUT)
	@for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	    name=$${corner%%:*}; spef=$(PATHS_SIGNOFF)/parasitics/$${corner#*:}.spef; \
	    test -s $$spef || { echo "check-paths: FAIL: $$spef is missing"; exit 1; }; \
	    PATHS_CORNER=$$name PATHS_NETLIST=$(PATHS_NETLIST) PATHS_SPEF=$$spef PATHS_SDC=$(PATHS_SDC) \
	        sta -no_splash -exit scripts/sram_paths.tcl > $(PATHS_OUT)/$$name.log 2>&1; status=$$?; \
	    sed -n '/^corner/,$$p' $(PATHS_OUT)/$$name.log; \
	    test $$status -eq 0 || { tail -3 $(PATHS_OUT)/$$name.log; echo "check-paths: FAIL at $$name"; exit 1; }; \
	    grep -q "^sram_paths: PASS at $$name" $(PATHS_OUT)/$$name.log \
	        || { echo "check-paths: FAIL: no verdict at $$name"; exit 1; }; \
	done

report-paths: check-paths

# The path check must fail with the core clock cut to 2.5 ns.
.PHONY: check-paths-fail
check-paths-fail:
	$(call expect_fail,sram_paths,$(MAKE) --no-print-directory check-paths \
	    PATHS_SDC=tests/cases/paths_short_period.sdc PATHS_OUT=$(CHECKS_DIR)/cases/paths,\
	    path groups with negative slack at slow)

# ------------------------------------------------------------------------------
# Short runs at other lane counts
# ------------------------------------------------------------------------------
# The RTL builds and runs at 48 and 96 lanes. The workload is checked bit for
# bit there; its 384-cycle rate holds only at 64 lanes. Each run takes its
# plusargs, seed included, from the bench list of design.json. The RTL's
# assertions are evaluated, and a failed one stops its run without a verdict.
LANES_RUNS  ?= lags aligned uwlen epoch abandon workload collide
LANES_ARGS  := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") \
                 for a in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
SRAM_MODELS  = $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
                 RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist,\
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)

.PHONY: check-lanes
check-lanes:
	@for run in $(LANES_RUNS); do \
	    printf '%s\n' $(LANES_ARGS) | grep -q -E "^\+test=$$run(,|$$)" \
	        || { echo "check-lanes: $$run has no plusargs in design.json"; exit 1; }; \
	done
	@failed=0; \
	for lanes in 48 96; do \
	    dir=$(CHECKS_DIR)/lanes$$lanes; mkdir -p $$dir; \
	    echo "check-lanes: building at $$lanes lanes"; \
	    verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	        -DBTR_LANES=$$lanes --top-module btr_lanes_tb -Itests/cases -j 3 \
	        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --Mdir $$dir -o bench \
	        $(SRAM_MODELS) tb/sg13g2_slgcp_1.sv tb/btr_model.sv $(RTL_FILES) tb/btr_env.sv tb/btr_lanes_tb.sv \
	        > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; echo "check-lanes: build failed"; exit 1; }; \
	    for run in $(LANES_RUNS); do \
	        args=$$(printf '%s\n' $(LANES_ARGS) | grep -m1 -E "^\+test=$$run(,|$$)" | tr , ' '); \
	        $$dir/bench $$args +period_ns=8.70 > $$dir/$$run.log 2>&1; \
	        last=$$(grep -E '^BENCH (PASS|FAIL)' $$dir/$$run.log | tail -1); \
	        echo "lanes $$lanes $$args: $${last:-no verdict}"; \
	        grep -m3 'Assertion failed' $$dir/$$run.log; \
	        test "$$last" = "BENCH PASS" || failed=$$((failed + 1)); \
	    done; \
	done; \
	test $$failed -eq 0 || { echo "check-lanes: $$failed runs failed"; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The ECO database's views read as the chip reads them. The view and flat
# timing of each port must agree within HANDOFF_TOLERANCE_PS, which covers
# the flow's extraction against sign-off's and the view's table lookup.
HANDOFF_CHECK_VIEWS   ?= $(ECO_HANDOFF_DIR)
HANDOFF_CHECK_SIGNOFF ?= $(ECO_SIGNOFF_OUT)
HANDOFF_TOLERANCE_PS  ?= 50
HANDOFF_LAYER_MAP     ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
HANDOFF_PYTHON        ?= python3
HANDOFF_STA           ?= sta -no_splash -exit

HANDOFF_CHECK = $(HANDOFF_PYTHON) scripts/check_handoff.py --eco --layer-map $(HANDOFF_LAYER_MAP) \
                --sta '$(HANDOFF_STA)' --tolerance-ps $(HANDOFF_TOLERANCE_PS)

.PHONY: check-handoff check-handoff-selftest

check-handoff:
	$(HANDOFF_CHECK) --views $(HANDOFF_CHECK_VIEWS) --signoff-dir $(HANDOFF_CHECK_SIGNOFF) \
	    --work $(CHECKS_DIR)/handoff --report $(CHECKS_DIR)/handoff/report.txt

# The check must reject the views with one pin moved along its edge in the
# abstract and one net left out of the slow SPEF.
check-handoff-selftest:
	@test -s $(HANDOFF_CHECK_VIEWS)/btr.lef || { echo "check-handoff-selftest: no views in $(HANDOFF_CHECK_VIEWS)"; exit 1; }
	@rm -rf $(CHECKS_DIR)/handoff_cases && mkdir -p $(CHECKS_DIR)/handoff_cases/views
	@views=$$(cd $(HANDOFF_CHECK_VIEWS) && pwd); cd $(CHECKS_DIR)/handoff_cases/views && \
	    for file in $$(cd $$views && find . -type f); do \
	        mkdir -p $$(dirname $$file); ln -s $$views/$$file $$file; \
	    done
	@rm $(CHECKS_DIR)/handoff_cases/views/btr.lef $(CHECKS_DIR)/handoff_cases/views/spef/btr_slow_1p08V_125C.spef
	@awk '/^  PIN / { pin = $$2 } \
	    pin == "chn_valid" && /^ *RECT / && !moved { $$3 += 10; $$5 += 10; moved = 1 } { print }' \
	    $(HANDOFF_CHECK_VIEWS)/btr.lef > $(CHECKS_DIR)/handoff_cases/views/btr.lef
	@awk '/^\*D_NET/ { nets++ } nets == 200 { next } { print }' $(HANDOFF_CHECK_VIEWS)/spef/btr_slow_1p08V_125C.spef \
	    > $(CHECKS_DIR)/handoff_cases/views/spef/btr_slow_1p08V_125C.spef
	@$(HANDOFF_CHECK) --views $(CHECKS_DIR)/handoff_cases/views --work $(CHECKS_DIR)/handoff_cases/work \
	    > $(CHECKS_DIR)/handoff_cases/check.log 2>&1; status=$$?; \
	    grep -E '^FAIL|check_handoff: (PASS|FAIL)' $(CHECKS_DIR)/handoff_cases/check.log; \
	    if [ $$status -eq 0 ]; then echo "check_handoff: passed broken views"; exit 1; fi; \
	    for fault in 'pin chn_valid: LEF shape on .* has no pin shape in the GDS' \
	                 'flat_slow_1p08V_125C: the SPEF leaves a net unannotated'; do \
	        grep -q "FAIL.*$$fault" $(CHECKS_DIR)/handoff_cases/check.log \
	            || { echo "check_handoff: missed the planted fault '$$fault'"; exit 1; }; \
	    done; \
	    echo "check_handoff: broken views rejected with both planted faults"

# ------------------------------------------------------------------------------
# Mutant proofs
# ------------------------------------------------------------------------------
# Sign-off's surviving mutants, each proved to change no output from reset
# on: the frozen and the mutated RTL side by side, or a proof model of the
# mutant whose choice must taint no output (with lemmas proved by
# induction), with the units each proof needs and the rest cut, their
# outputs free. The bad-input tests are a mutant that changes what the
# scheduler drives, which the side-by-side proof must find, and the same
# mutant through its proof model, without lemmas and with a lemma it
# breaks, which the taint proof must not prove.
MUTANT_LIST       ?= tests/mutants/proofs.txt
MUTANT_OBSERVABLE ?= tests/mutants/observable.txt
MUTANT_OBSERVABLE_TAINT ?= tests/mutants/observable_taint.txt
MUTANT_SECONDS    ?= 600
MUTANT_JOBS       ?= 4
ABC               ?= yosys-abc

MUTANT_PROOF = python3 scripts/mutant_proof.py --yosys '$(YOSYS)' --abc '$(ABC)' --jobs $(MUTANT_JOBS)

.PHONY: check-mutant-proofs check-mutant-proofs-fail
check-mutant-proofs:
	$(MUTANT_PROOF) --seconds $(MUTANT_SECONDS) --list $(MUTANT_LIST) --work $(CHECKS_DIR)/mutants

check-mutant-proofs-fail:
	$(call expect_fail,mutant_proof,$(MUTANT_PROOF) --seconds 60 --list $(MUTANT_OBSERVABLE) \
	    --work $(CHECKS_DIR)/cases/mutants,out_run_reset: DIFFERS: outputs differ)
	$(call expect_fail,mutant_taint,$(MUTANT_PROOF) --seconds 120 --list $(MUTANT_OBSERVABLE_TAINT) --only out_run_taint \
	    --work $(CHECKS_DIR)/cases/mutants_taint,out_run_taint: UNDECIDED: a taint reaches an output)
	$(call expect_fail,mutant_lemma,$(MUTANT_PROOF) --seconds 120 --list $(MUTANT_OBSERVABLE_TAINT) --only out_run_lemma \
	    --work $(CHECKS_DIR)/cases/mutants_lemma,out_run_lemma: UNDECIDED: a lemma fails)
