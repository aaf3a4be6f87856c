# ==============================================================================
# lp_checks.mk : own checks of the power derivative btr_lp (make include)
# ==============================================================================

# Each check first builds the derivative up to the stage that it reads.
# With LP_BUILD=no it takes the derivative's files as they stand, and a
# missing one fails. SYNTH_DIR and FLOW_DIR hold the frozen level.
LP_BUILD      ?= yes
LP_CHECKS_DIR ?= $(LP_DIR)/checks
LP_CHECK_ENV   = FLOW_DIR=$(LP_FLOW_DIR) FLOW_THREADS=4 FLOW_SDC=$(FLOW_SDC) BTR_LEVEL=btr_lp FLOW_KIT=$(LP_KIT)

lp_stage = $(if $(filter yes,$(LP_BUILD)),lp-$(1))

.PHONY: check-floorplan-lp check-floorplan-lp-selftest report-growth-lp check-footprint-lp check-cells-lp \
        check-clocks-lp check-clocks-lp-fail check-clock-branch-fail check-paths-lp check-paths-lp-fail own-checks-lp

# ------------------------------------------------------------------------------
# Floorplan, footprint and growth
# ------------------------------------------------------------------------------
check-floorplan-lp: $(call lp_stage,place)
	$(call need_files,$@,$(LP_FLOW_DIR)/floorplan.def $(LP_FLOW_DIR)/place.def \
	    $(LP_FLOW_DIR)/scan_chains.tsv $(LP_KIT)/dont_use.txt,lp-place)
	$(LP_CHECK_ENV) CHECK_DEF=$(LP_FLOW_DIR)/floorplan.def CHECK_STAGE=floorplan \
	    $(OPENROAD) scripts/check_floorplan.tcl
	$(LP_CHECK_ENV) CHECK_DEF=$(LP_FLOW_DIR)/place.def CHECK_STAGE=place \
	    CHECK_CHAINS=$(LP_FLOW_DIR)/scan_chains.tsv $(OPENROAD) scripts/check_floorplan.tcl
	$(FOOTPRINT_CHECK) $(LP_FLOW_DIR)/floorplan.def
	$(FOOTPRINT_CHECK) $(LP_FLOW_DIR)/place.def
	$(lp_growth_report)

# The check must still reject the derivative's placed layout with its four
# planted faults.
check-floorplan-lp-selftest: $(call lp_stage,place)
	$(call need_files,$@,$(LP_FLOW_DIR)/place.def $(LP_FLOW_DIR)/scan_chains.tsv,lp-place)
	@mkdir -p $(LP_CHECKS_DIR)
	@$(LP_CHECK_ENV) CHECK_DEF=$(LP_FLOW_DIR)/place.def CHECK_STAGE=place \
	    CHECK_CHAINS=$(LP_FLOW_DIR)/scan_chains.tsv CHECK_BREAK=1 $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(LP_CHECKS_DIR)/check_selftest.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|check_floorplan)' $(LP_CHECKS_DIR)/check_selftest.log; \
	    if [ $$status -eq 0 ]; then echo "check_floorplan: passed a broken layout"; exit 1; fi; \
	    for fault in 'keep-out holds' 'is R0, the south strip' 'chn_valid on the east' 'supply pins'; do \
	        grep -q "FAIL.*$$fault" $(LP_CHECKS_DIR)/check_selftest.log \
	            || { echo "check_floorplan: missed the planted fault '$$fault'"; exit 1; }; \
	    done; \
	    echo "check_floorplan: broken layout rejected with every planted fault"

# Cell area by unit of the derivative's netlist against the frozen one, with
# the start utilization of both floorplans
define lp_growth_report
	@test "$$(realpath -m $(LP_SYNTH_DIR)/synth.v)" != "$$(realpath -m $(SYNTH_DIR)/synth.v)" \
	    || { echo "growth: $(LP_SYNTH_DIR)/synth.v is compared with itself"; exit 1; }
	@mkdir -p $(LP_CHECKS_DIR)
	@python3 scripts/cell_count.py $(LP_SYNTH_DIR)/synth.v --against $(SYNTH_DIR)/synth.v \
	    $(addprefix --lib ,$(SYNTH_STDCELL_LIB) $(SYNTH_MACRO_LIBS)) \
	    --floorplan $(LP_FLOW_DIR)/reports/floorplan.txt --against-floorplan $(FLOW_DIR)/reports/floorplan.txt \
	    > $(LP_CHECKS_DIR)/growth.txt || { rm -f $(LP_CHECKS_DIR)/growth.txt; echo "growth: no report written"; exit 1; }
	@cat $(LP_CHECKS_DIR)/growth.txt
endef

report-growth-lp: $(call lp_stage,floorplan)
	$(lp_growth_report)

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------
check-footprint-lp: $(call lp_stage,final)
	$(FOOTPRINT_CHECK) $(LP_FLOW_DIR)/final.def

check-cells-lp: $(call lp_stage,final)
	$(CELLS_CHECK) $(LP_FLOW_DIR)/final.def --cells $(LP_KIT)/cells.txt

# ------------------------------------------------------------------------------
# Clocks against btr_eco
# ------------------------------------------------------------------------------
# The chip takes the derivative in place of btr_eco, so its core_clk mean
# insertion delay, skew and SRAM advance at slow and fast must stay within
# 0.1 ns of btr_eco's, both measured by the clock report on sign-off's
# parasitics, and the advance must stay in the released window at slow.
# btr_eco's report is written beside the derivative's checks.
LP_CLOCK_SPEF    ?= slow=$(LP_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
                    typ=$(LP_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
                    fast=$(LP_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
LP_ECO_DB        ?= $(ECO_DIR)/eco.odb
LP_ECO_SPEF      ?= slow=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
                    typ=$(ECO_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
                    fast=$(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
LP_CLOCK_AGAINST ?= $(LP_CHECKS_DIR)/btr_eco_clocks/report.txt
LP_CLOCK_ARGS     = --against $(LP_CLOCK_AGAINST) --against-name btr_eco

.PHONY: report-clocks-eco-lp
report-clocks-eco-lp:
	$(call need_files,$@,$(LP_ECO_DB) $(foreach entry,$(LP_ECO_SPEF),$(lastword $(subst =, ,$(entry)))),signoff-eco)
	$(MAKE) --no-print-directory check-clocks CLOCK_DB=$(LP_ECO_DB) CLOCK_SPEF='$(LP_ECO_SPEF)' \
	    CHECKS_DIR=$(LP_CHECKS_DIR)/btr_eco_clocks CLOCK_ARGS=
	@mv $(LP_CHECKS_DIR)/btr_eco_clocks/clocks/report.txt $(LP_CLOCK_AGAINST)

check-clocks-lp: $(call lp_stage,final)
	$(call need_files,$@,$(LP_FLOW_DIR)/final.odb $(LP_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef,signoff-lp)
	@test -s $(LP_CLOCK_AGAINST) || $(MAKE) --no-print-directory report-clocks-eco-lp
	$(MAKE) --no-print-directory check-clocks CLOCK_DB=$(LP_FLOW_DIR)/final.odb CLOCK_SPEF='$(LP_CLOCK_SPEF)' \
	    CLOCK_ARGS='$(LP_CLOCK_ARGS)' CHECKS_DIR=$(LP_CHECKS_DIR)

# The comparison must reject btr_eco's own layout against its report with
# the slow insertion delay raised by 0.3 ns and the fast advances cut by
# 0.2 ns.
check-clocks-lp-fail: check-clock-branch-fail
	@test -s $(LP_CLOCK_AGAINST) || $(MAKE) --no-print-directory report-clocks-eco-lp
	@mkdir -p $(LP_CHECKS_DIR)/cases
	@awk '/^Insertion delay/ { table = "delay" } /^SRAM clock advance/ { table = "advance" } \
	    table == "delay" && $$1 == "core_clk" && $$2 == "slow" { $$5 = sprintf("%.3f", $$5 + 0.3) } \
	    table == "advance" && $$1 ~ /\/A_CLK$$/ { $$4 = sprintf("%.3f", $$4 - 0.2) } { print }' \
	    $(LP_CLOCK_AGAINST) > $(LP_CHECKS_DIR)/cases/clocks_shifted.txt
	$(call expect_faults,clock_against,python3 scripts/clock_report.py $(LP_ECO_DB) --router '$(ROUTER)' \
	    $(addprefix --spef ,$(LP_ECO_SPEF)) --against $(LP_CHECKS_DIR)/cases/clocks_shifted.txt \
	    --against-name btr_eco --work $(LP_CHECKS_DIR)/cases/clocks,\
	    'slow: core_clk mean insertion delay .* off btr_eco' 'fast: core_clk mean SRAM advance .* off btr_eco')

# The clock report must reject an SRAM clocked through a clock gate.
check-clock-branch-fail:
	$(call expect_faults,clock_gated_sram,python3 scripts/clock_report.py tests/cases/clock_gated_sram.def \
	    --sdc tests/cases/clock_no_tree.sdc --router '$(ROUTER)' --work $(CHECKS_DIR)/cases/clocks_gated,\
	    'slow: the clock of u_coef.u_macro/A_CLK passes sg13g2_slgcp_1')

# ------------------------------------------------------------------------------
# SRAM and reset paths
# ------------------------------------------------------------------------------
# At 8.70 ns with sign-off's parasitics of each corner; the period comes
# from BTR_LEVEL in the environment of every timing run.
LP_PATHS_VARS = PATHS_NETLIST=$(LP_FLOW_DIR)/btr.v PATHS_SIGNOFF=$(LP_SIGNOFF_OUT) PATHS_SDC=constraints/btr_func.sdc \
                CHECKS_DIR=$(LP_CHECKS_DIR)

check-paths-lp: $(call lp_stage,final)
	BTR_LEVEL=btr_lp $(MAKE) --no-print-directory check-paths BTR_LEVEL=btr_lp $(LP_PATHS_VARS) \
	    PATHS_OUT=$(LP_CHECKS_DIR)/paths

check-paths-lp-fail:
	BTR_LEVEL=btr_lp $(MAKE) --no-print-directory check-paths-fail BTR_LEVEL=btr_lp $(LP_PATHS_VARS)

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
# designs/btr_lp.json with the patched RTL of LP_DIR, for the simulations
lp_design = mkdir -p $(LP_CHECKS_DIR) && python3 -c 'import json, sys; design = json.load(open("designs/btr_lp.json")); \
    design["files"] = sys.argv[2:]; json.dump(design, open(sys.argv[1], "w"), indent=2)' \
    $(LP_CHECKS_DIR)/design.json $(LP_RTL_FILES)

# Scan shift through every chain, four-state reset of the patched RTL and
# of the final netlist, hold-buffer share, clocks against btr_eco, SRAM and
# reset paths, footprint and banned cells. Every step runs, and any failure
# fails the target.
own-checks-lp: $(call lp_stage,final)
	$(call need_files,$@,$(LP_FLOW_DIR)/final.def $(LP_FLOW_DIR)/final.odb $(LP_FLOW_DIR)/btr.v \
	    $(LP_FLOW_DIR)/scan_chains.tsv $(LP_KIT)/cells.txt,lp-final)
	@status=0; \
	echo "==== scan"; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(LP_FLOW_DIR)/btr.v \
	    SCAN_CHAINS=$(LP_FLOW_DIR)/scan_chains.tsv CHECKS_DIR=$(LP_CHECKS_DIR) \
	    || { status=1; echo "own-checks-lp: FAIL: scan"; }; \
	echo "==== four-state reset"; \
	{ $(lp_design) && \
	  python3 scripts/xprop.py --design $(LP_CHECKS_DIR)/design.json --work $(LP_CHECKS_DIR)/xprop_rtl $(SIM_ARGS) && \
	  python3 scripts/xprop.py --design $(LP_CHECKS_DIR)/design.json --netlist $(LP_FLOW_DIR)/btr.v \
	      --work $(LP_CHECKS_DIR)/xprop_netlist $(SIM_ARGS); } \
	    || { status=1; echo "own-checks-lp: FAIL: four-state reset"; }; \
	echo "==== hold buffers"; \
	python3 scripts/hold_buffers.py $(LP_FLOW_DIR)/final.def || { status=1; echo "own-checks-lp: FAIL: hold buffers"; }; \
	for step in check-clocks-lp check-paths-lp; do \
	    echo "==== $$step"; \
	    $(MAKE) --no-print-directory $$step LP_BUILD=no || { status=1; echo "own-checks-lp: FAIL: $$step"; }; \
	done; \
	echo "==== footprint"; \
	$(FOOTPRINT_CHECK) $(LP_FLOW_DIR)/final.def || { status=1; echo "own-checks-lp: FAIL: footprint"; }; \
	echo "==== banned cells"; \
	$(CELLS_CHECK) $(LP_FLOW_DIR)/final.def --cells $(LP_KIT)/cells.txt \
	    || { status=1; echo "own-checks-lp: FAIL: banned cells"; }; \
	test $$status -eq 0 && echo "own-checks-lp: every check passed"; \
	exit $$status

# ------------------------------------------------------------------------------
# Mutant proofs
# ------------------------------------------------------------------------------
# Sign-off's surviving btr_lp mutants that change no output, proved on the
# patched RTL as check-mutant-proofs proves the released ones. The bad
# inputs are the observable mutants of tests/mutants/lp_observable.txt,
# which the side-by-side proof must find to differ: one in the peak unit,
# and one that differs only through the write-through of the SRAM model.
LP_MUTANT_LIST       ?= tests/mutants/lp_proofs.txt
LP_MUTANT_OBSERVABLE ?= tests/mutants/lp_observable.txt
LP_MUTANT_PROOF       = $(MUTANT_PROOF) --rtl $(LP_RTL_DIR) --design designs/btr_lp.json

.PHONY: check-mutant-proofs-lp check-mutant-proofs-lp-fail

check-mutant-proofs-lp: lp-rtl
	$(LP_MUTANT_PROOF) --seconds $(MUTANT_SECONDS) --list $(LP_MUTANT_LIST) --work $(LP_CHECKS_DIR)/mutants

check-mutant-proofs-lp-fail: CHECKS_DIR = $(LP_CHECKS_DIR)
check-mutant-proofs-lp-fail: lp-rtl
	$(call expect_fail,mutant_proof_lp,$(LP_MUTANT_PROOF) --seconds 60 --list $(LP_MUTANT_OBSERVABLE) \
	    --only lp_res_dirty_held --work $(LP_CHECKS_DIR)/cases/mutants,lp_res_dirty_held: DIFFERS: outputs differ)
	$(call expect_fail,mutant_sram_lp,$(LP_MUTANT_PROOF) --seconds 60 --list $(LP_MUTANT_OBSERVABLE) \
	    --only lp_sram_ren_through --work $(LP_CHECKS_DIR)/cases/mutants_sram,lp_sram_ren_through: DIFFERS: outputs differ)


# ------------------------------------------------------------------------------
# SRAM accesses
# ------------------------------------------------------------------------------
# The extra bench of signoff/btr_lp.toml runs every bench run and its own
# cases on the released and on the patched RTL. Every run must pass on
# both, and no SRAM of the derivative may be enabled, read or written in
# more cycles than the released one in the same run.
SRAM_ENABLES_DIR   ?= $(LP_CHECKS_DIR)/sram_enables
SRAM_ENABLES_CASES ?= $(LP_CHECKS_DIR)/sram_enables_cases
SRAM_ENABLES_BUILD  = $(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                      -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"
SRAM_ENABLES        = python3 scripts/sram_enables.py --config signoff/btr_lp.toml --design designs/btr_lp.json \
                      --cells $(SRAM_MODELS) tb/sg13g2_slgcp_1.sv --released $(RTL_FILES) --jobs 4

.PHONY: check-sram-enables-lp check-sram-enables-lp-fail

# The ingest cases run too: the extra bench's cases file is copied beside
# the patched bench copy's locked cases, which its include reaches.
check-sram-enables-lp: lp-rtl ingest-bench
	@rm -rf $(SRAM_ENABLES_CASES) && mkdir -p $(SRAM_ENABLES_CASES)/btr_lp_extra
	@cp tests/cases/btr_lp_extra/btr_cases.svh $(SRAM_ENABLES_CASES)/btr_lp_extra/
	@cp $(INGEST_BENCH_DIR)/btr_cases.svh $(SRAM_ENABLES_CASES)/
	$(SRAM_ENABLES) --build '$(SRAM_ENABLES_BUILD) --assert' --patched $(LP_RTL_FILES) --work $(SRAM_ENABLES_DIR) \
	    --cases-copy $(SRAM_ENABLES_CASES)/btr_lp_extra

# The two survivors of sign-off's draw that only cost power must fail: the
# read enable of buffer 5 held high reads on every write to it (workload),
# and the reference stream held on keeps its gate open while the block is
# idle (quiet). They are built without the RTL's assertions, as sign-off's
# mutant runs are, because a_swap_idle would otherwise stop the second one
# before the bench can. A cases copy that holds the locked cases alone must
# fail the ingest runs, which shows that they run.
sram_mutant_rtl = $(addprefix $(SRAM_ENABLES_DIR)_$(1)/rtl/,$(notdir $(RTL_FILES)))

check-sram-enables-lp-fail: CHECKS_DIR = $(LP_CHECKS_DIR)
check-sram-enables-lp-fail: lp-rtl
	@for mutant in lp_sram_ren_held lp_streaming_held; do \
	    rm -rf $(SRAM_ENABLES_DIR)_$$mutant && mkdir -p $(SRAM_ENABLES_DIR)_$$mutant/rtl && \
	    cp $(LP_RTL_FILES) $(SRAM_ENABLES_DIR)_$$mutant/rtl/ && \
	    patch -s -p2 --fuzz=0 --no-backup-if-mismatch -d $(SRAM_ENABLES_DIR)_$$mutant/rtl \
	        < tests/mutants/$$mutant.patch || { echo "check-sram-enables-lp-fail: $$mutant.patch does not apply"; exit 1; }; \
	done
	$(call expect_fail,sram_ren_held,$(SRAM_ENABLES) --build '$(SRAM_ENABLES_BUILD) --no-assert' --only workload \
	    --patched $(call sram_mutant_rtl,lp_sram_ren_held) --work $(SRAM_ENABLES_DIR)_lp_sram_ren_held/work,\
	    u_bufbank.g_buf\[5\].u_sram reads [0-9]* cycles against)
	@grep -q 'sram: u_bufbank.g_buf\[5\].u_sram enabled with REN 1 and WEN 1' $(LP_CHECKS_DIR)/cases/sram_ren_held.log \
	    || { echo "sram_ren_held: the bench did not fail the write with REN high"; exit 1; }
	$(call expect_fail,sram_streaming_held,$(SRAM_ENABLES) --build '$(SRAM_ENABLES_BUILD) --no-assert' --only quiet \
	    --patched $(call sram_mutant_rtl,lp_streaming_held) --work $(SRAM_ENABLES_DIR)_lp_streaming_held/work,\
	    quiet: gate u_uw.u_stream_gate passed)
	@rm -rf $(SRAM_ENABLES_CASES)_locked && mkdir -p $(SRAM_ENABLES_CASES)_locked/btr_lp_extra
	@cp tests/cases/btr_lp_extra/btr_cases.svh $(SRAM_ENABLES_CASES)_locked/btr_lp_extra/
	@cp tests/cases/btr_cases.svh $(SRAM_ENABLES_CASES)_locked/
	$(call expect_fail,sram_cases_locked,$(SRAM_ENABLES) --build '$(SRAM_ENABLES_BUILD) --assert' --only abandon_free \
	    --patched $(LP_RTL_FILES) --work $(SRAM_ENABLES_DIR)_cases_locked \
	    --cases-copy $(SRAM_ENABLES_CASES)_locked/btr_lp_extra,released test=abandon_free)
