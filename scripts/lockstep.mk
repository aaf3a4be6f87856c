# ==============================================================================
# lockstep.mk : released and patched RTL in lock-step (make include)
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
LOCKSTEP_DIR           ?= build/btr_lp/lockstep
LOCKSTEP_PATCHES       ?= $(LP_PATCHES)
LOCKSTEP_ALLOWED       ?= tests/cases/lockstep_allowed.txt
LOCKSTEP_SPEC          ?= doc/interface.rst
LOCKSTEP_SEEDS         ?= 1 2 3 4
LOCKSTEP_RUN_US        ?= 1000
LOCKSTEP_PERIOD_NS     ?= 8.70
LOCKSTEP_JOBS          ?= 4
LOCKSTEP_BUILD_TIMEOUT ?= 900
LOCKSTEP_TIMEOUT       ?= 600
LOCKSTEP_INIT          ?= 0
LOCKSTEP_DESIGN        ?= design.json
LOCKSTEP_BENCH_DIR     ?= tb
LOCKSTEP_CASES_DIR     ?= $(INGEST_BENCH_DIR)
LOCKSTEP_RANDOM_ARGS   ?=
LOCKSTEP_ALLOWED_MIN   ?= 0
LOCKSTEP_DEFINES       ?=

# The reference copy takes its RTL files, named as in RTL_FILES, from this
# folder; the frozen RTL unless a level sets another.
LOCKSTEP_REFERENCE_DIR ?= rtl
LOCKSTEP_REFERENCE     = $(addprefix $(LOCKSTEP_REFERENCE_DIR)/,$(notdir $(RTL_FILES)))

LOCKSTEP_FAIL_DIR      ?= build/btr_lp/lockstep_fail
LOCKSTEP_FAIL_PATCHES  ?= tests/cases/lockstep_drop_load.patch
LOCKSTEP_FAIL_PORT     ?= reg_rdata

LOCKSTEP_PORTS  := chn_ready dmd_valid dmd_data dmd_sob dmd_eob reg_ack reg_rdata scan_out
LOCKSTEP_TB      = $(addprefix $(LOCKSTEP_BENCH_DIR)/,btr_model.sv btr_env.sv btr_tb.sv)
LOCKSTEP_BENCH   = $(LOCKSTEP_TB) $(LOCKSTEP_CASES_DIR)/btr_cases.svh
LOCKSTEP_OWN    := tb/btr_lockstep.sv tb/btr_lockstep_random_tb.sv
LOCKSTEP_CELLS   = $(SRAM_MODELS) tb/sg13g2_slgcp_1.sv

# The ingest cases run too, at their first seed. Every cases file that the
# check is given holds them: the patched bench copy of ingest-bench, which
# the check makes first when it takes that copy, and the patched benches of
# btr_fe and btr_mo.
LOCKSTEP_INGEST_RUNS ?= $(foreach case,$(INGEST_CASES),+test=$(case),+seed=1)

# Every run of the bench list and the coefficient rewrite, spaces as commas
LOCKSTEP_RUNS := $(shell python3 -c 'import json; runs = json.load(open("$(LOCKSTEP_DESIGN)"))["bench"]["plusargs"]; \
                   print(" ".join(a.replace(" ", ",") for a in runs + ["+test=rewrite +seed=13"]))' 2>/dev/null)

# The simulator's Verilator-compatible front end comes from tools/tools.mk;
# plain Verilator stands in where that file names none.
VERILATE ?= verilator

# In two states both copies start with every variable at 0 (LOCKSTEP_INIT
# 0). Registers and SRAM words without reset keep their power-up values
# through the reset, and with random values of its own in each copy
# (LOCKSTEP_INIT 2) the outputs differ on the first edges, before the
# reset synchronizers clear them, and later on table words that were
# never written.
LOCKSTEP_BUILD = timeout $(LOCKSTEP_BUILD_TIMEOUT) $(VERILATE) --binary --timing --assert --timescale 1ns/1ps \
                 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-assign 0 --x-initial unique -j 2 \
                 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" $(LOCKSTEP_DEFINES)

LOCKSTEP_SIM_ARGS = +verilator+rand+reset+$(LOCKSTEP_INIT) +verilator+error+limit+100000 \
                    +period_ns=$(LOCKSTEP_PERIOD_NS)

# Every run is repeated in four states on the simulator of tools/tools.mk
# (SIM), where both copies start unknown and the resets give real edges.
# A register that the patched RTL leaves unclocked where the released RTL
# loads it then stays unknown, which shows as a difference once it reaches
# a port. These runs take the simulator's own threads, so they go one at a
# time.
LOCKSTEP_FOUR ?= 1
LOCKSTEP_FOUR_SIM = timeout $(LOCKSTEP_TIMEOUT) $(SIM) --timescale 1ns/1ps -DFUNCTIONAL -I$(LOCKSTEP_CASES_DIR) \
                    $(LOCKSTEP_DEFINES)

.PHONY: check-lockstep check-lockstep-fail

# ------------------------------------------------------------------------------
# Module names of a copy
# ------------------------------------------------------------------------------
# $(1) prefix, $(2) source folder, $(3) copy folder. Every btr module of
# the copy and its instances take the prefix; kit cells and SRAM macros
# keep their names. A file is rewritten only when its content changes.
define lockstep_copy
	@mkdir -p $(3)
	@names=$$(sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\(btr[A-Za-z0-9_]*\).*/\1/p' \
	        $(addprefix $(2)/,$(notdir $(RTL_FILES))) | sort -u); \
	test -n "$$names" || { echo "check-lockstep: FAIL: no btr module in $(2)"; exit 1; }; \
	for name in $$names; do printf '%s\n' "s/\b$$name\b/$(1)$$name/g"; done > $(3)/names.sed; \
	for file in $(notdir $(RTL_FILES)); do \
	    sed -f $(3)/names.sed $(2)/$$file > $(3)/$$file.new || exit 1; \
	    cmp -s $(3)/$$file.new $(3)/$$file && rm $(3)/$$file.new || mv $(3)/$$file.new $(3)/$$file; \
	done; \
	grep -q '^module $(1)btr ' $(3)/btr.sv || { echo "check-lockstep: FAIL: no module $(1)btr in $(3)"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Lock-step check
# ------------------------------------------------------------------------------
# The patched RTL comes from lp-rtl run on LOCKSTEP_PATCHES into the
# check's own folder. The bench takes the wrapper of tb/btr_lockstep.sv as
# its btr, so the locked bench drives both copies and checks the patched
# one. Each bench run and each random seed must exit 0 and end with its own
# verdict, one lock-step summary with compared samples and no difference
# outside the allowed ports, and the lock-step verdict, with no error line.
#
# An access line of the allowance file can hold the difference exactly, in
# a column between address and section: the reference and patched values
# in hex (0/1), or misses, where the reference's BURSTS reads higher by the
# undetected bursts that it counted since BURSTS was last written or reset.
# Each allowance must then be met LOCKSTEP_ALLOWED_MIN times over the runs.
check-lockstep:
	@if [ "$(LOCKSTEP_CASES_DIR)" = "$(INGEST_BENCH_DIR)" ]; then \
	    $(MAKE) --no-print-directory ingest-bench || { echo "check-lockstep: FAIL: no patched bench"; exit 1; }; \
	fi
	@rm -rf $(LOCKSTEP_DIR)/logs && mkdir -p $(LOCKSTEP_DIR)/logs && date +%s > $(LOCKSTEP_DIR)/start
	@echo "check-lockstep: reference $(LOCKSTEP_REFERENCE_DIR), patches $(or $(LOCKSTEP_PATCHES),none)"
	@test -n "$(LOCKSTEP_PATCHES)" || { echo "check-lockstep: FAIL: no patch given"; exit 1; }
	@test -n "$(LOCKSTEP_RUNS)" || { echo "check-lockstep: FAIL: no bench runs in design.json"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "check-lockstep: FAIL: no RTL files in design.json"; exit 1; }
	@test "$(LOCKSTEP_FOUR)" != 1 || test -n "$(SIM)" || { echo "check-lockstep: FAIL: SIM is not set (tools/tools.mk)"; exit 1; }
	@for file in $(LOCKSTEP_PATCHES) $(LOCKSTEP_ALLOWED) $(LOCKSTEP_SPEC) $(LOCKSTEP_OWN) $(LOCKSTEP_BENCH) \
	             $(LOCKSTEP_CELLS) $(RTL_FILES) $(LOCKSTEP_REFERENCE); do \
	    test -s $$file || { echo "check-lockstep: FAIL: $$file is missing"; exit 1; }; \
	done
	@awk -v ports=' $(LOCKSTEP_PORTS) ' -v spec=$(LOCKSTEP_SPEC) -v access_file=$(LOCKSTEP_DIR)/allowed_access.txt ' \
	    BEGIN { while ((getline line < spec) > 0) { \
	                if (line ~ /^[-=]+$$/ && heading ~ /^[0-9]+(\.[0-9]+)* [A-Z]/) { split(heading, f, " "); known[f[1]] = 1 } \
	                heading = line } } \
	    /^[[:space:]]*(#|$$)/ { next } \
	    $$2 == "read" || $$2 == "write" { \
	      exact = ""; section = $$4; fields = 5; \
	      if ($$4 ~ /^[0-9A-Fa-f]+\/[0-9A-Fa-f]+$$/ || $$4 == "misses") { exact = ":" $$4; section = $$5; fields = 6 } \
	      if (NF < fields || index(ports, " " $$1 " ") == 0 || $$3 !~ /^0x[0-9A-Fa-f][0-9A-Fa-f]$$/ || !(section in known)) { \
	          print "check-lockstep: FAIL: $(LOCKSTEP_ALLOWED) line " NR " needs a port, read or write, an address" \
	                " 0xHH, a section of " spec " and a reason, and can hold a difference before the section"; \
	          bad = 1 } \
	      else access = access (access == "" ? "" : ",") $$1 ":" $$2 ":" substr($$3, 3) exact; \
	      next } \
	    { if (NF < 3 || index(ports, " " $$1 " ") == 0 || !($$2 in known)) { \
	          print "check-lockstep: FAIL: $(LOCKSTEP_ALLOWED) line " NR " needs a port, a section of " spec " and a reason"; \
	          bad = 1 } \
	      else list = list (list == "" ? "" : ",") $$1 } \
	    END { if (bad) exit 1; print list; printf "%s", access > access_file }' $(LOCKSTEP_ALLOWED) > $(LOCKSTEP_DIR)/allowed.txt \
	    || { cat $(LOCKSTEP_DIR)/allowed.txt; exit 1; }
	@echo "check-lockstep: allowed differences: $$(sed 's/^$$/none/' $(LOCKSTEP_DIR)/allowed.txt)"
	@test ! -s $(LOCKSTEP_DIR)/allowed_access.txt || \
	    echo "check-lockstep: allowed during acknowledges (port:access:address[:difference]):" \
	         "$$(cat $(LOCKSTEP_DIR)/allowed_access.txt)"
	@$(MAKE) --no-print-directory lp-rtl LP_DIR=$(LOCKSTEP_DIR) LP_PATCHES='$(LOCKSTEP_PATCHES)'
	$(call lockstep_copy,rel_,$(LOCKSTEP_REFERENCE_DIR),$(LOCKSTEP_DIR)/released)
	$(call lockstep_copy,patched_,$(LOCKSTEP_DIR)/rtl,$(LOCKSTEP_DIR)/patched)

	@designs="$(addprefix $(LOCKSTEP_DIR)/released/,$(notdir $(RTL_FILES))) \
	          $(addprefix $(LOCKSTEP_DIR)/patched/,$(notdir $(RTL_FILES)))"; \
	echo "check-lockstep: building the bench and the random testbench, logs in $(LOCKSTEP_DIR)"; \
	rm -f $(LOCKSTEP_DIR)/bench/sim $(LOCKSTEP_DIR)/random/sim; \
	$(LOCKSTEP_BUILD) --top-module btr_tb -I$(LOCKSTEP_CASES_DIR) --Mdir $(LOCKSTEP_DIR)/bench -o sim \
	    $(LOCKSTEP_CELLS) $(LOCKSTEP_BENCH_DIR)/btr_model.sv $$designs tb/btr_lockstep.sv \
	    $(LOCKSTEP_BENCH_DIR)/btr_env.sv $(LOCKSTEP_BENCH_DIR)/btr_tb.sv \
	    > $(LOCKSTEP_DIR)/bench_build.log 2>&1 & bench=$$!; \
	$(LOCKSTEP_BUILD) --top-module btr_lockstep_random_tb --Mdir $(LOCKSTEP_DIR)/random -o sim \
	    $(LOCKSTEP_CELLS) $$designs tb/btr_lockstep.sv tb/btr_lockstep_random_tb.sv \
	    > $(LOCKSTEP_DIR)/random_build.log 2>&1 & random=$$!; \
	status=0; \
	wait $$bench || { tail -20 $(LOCKSTEP_DIR)/bench_build.log; echo "check-lockstep: FAIL: bench build"; status=1; }; \
	wait $$random || { tail -20 $(LOCKSTEP_DIR)/random_build.log; echo "check-lockstep: FAIL: random build"; status=1; }; \
	for top in bench random; do \
	    test $$status -ne 0 || test -x $(LOCKSTEP_DIR)/$$top/sim \
	        || { echo "check-lockstep: FAIL: the $$top build wrote no program"; status=1; }; \
	done; \
	printf '%s\n' $(LOCKSTEP_CELLS) $(LOCKSTEP_BENCH_DIR)/btr_model.sv $$designs tb/btr_lockstep.sv \
	    $(LOCKSTEP_BENCH_DIR)/btr_env.sv $(LOCKSTEP_BENCH_DIR)/btr_tb.sv \
	    > $(LOCKSTEP_DIR)/bench.f; \
	printf '%s\n' $(LOCKSTEP_CELLS) $$designs tb/btr_lockstep.sv tb/btr_lockstep_random_tb.sv \
	    > $(LOCKSTEP_DIR)/random.f; \
	exit $$status

	@allow=$$(cat $(LOCKSTEP_DIR)/allowed.txt); \
	access=$$(cat $(LOCKSTEP_DIR)/allowed_access.txt); \
	access=$${access:+ +lockstep_allow_access=$$access}; \
	for run in $(LOCKSTEP_RUNS) $(LOCKSTEP_INGEST_RUNS); do \
	    name=bench_$$(echo $$run | sed 's/^+test=//; s/,+seed=/_/; s/[^A-Za-z0-9_]/_/g'); \
	    echo "$$name bench $$(echo $$run | tr , ' ') +lockstep_allow=$$allow$$access"; \
	done > $(LOCKSTEP_DIR)/runs.txt; \
	for seed in $(LOCKSTEP_SEEDS); do \
	    echo "random_$$seed random +seed=$$seed +run_us=$(LOCKSTEP_RUN_US) $(LOCKSTEP_RANDOM_ARGS) +lockstep_allow=$$allow$$access"; \
	done >> $(LOCKSTEP_DIR)/runs.txt; \
	if [ "$(LOCKSTEP_FOUR)" = 1 ]; then sed 's/^/four_/' $(LOCKSTEP_DIR)/runs.txt; fi > $(LOCKSTEP_DIR)/four.txt; \
	echo "check-lockstep: $$(wc -l < $(LOCKSTEP_DIR)/runs.txt) runs in two states, $(LOCKSTEP_JOBS) at a time," \
	     "and $$(wc -l < $(LOCKSTEP_DIR)/four.txt) in four states"; \
	xargs -P $(LOCKSTEP_JOBS) -L 1 sh -c 'name=$$1; top=$$2; shift 2; \
	    timeout $(LOCKSTEP_TIMEOUT) $(LOCKSTEP_DIR)/$$top/sim "$$@" $(LOCKSTEP_SIM_ARGS) \
	        > $(LOCKSTEP_DIR)/logs/$$name.log 2>&1; \
	    echo $$? > $(LOCKSTEP_DIR)/logs/$$name.status' sh < $(LOCKSTEP_DIR)/runs.txt
	@while read -r name top args; do \
	    case $$top in bench) module=btr_tb ;; *) module=btr_lockstep_random_tb ;; esac; \
	    $(LOCKSTEP_FOUR_SIM) $(SIM_TOP) $$module -f $(LOCKSTEP_DIR)/$$top.f $$args +period_ns=$(LOCKSTEP_PERIOD_NS) \
	        > $(LOCKSTEP_DIR)/logs/$$name.log 2>&1 < /dev/null; \
	    echo $$? > $(LOCKSTEP_DIR)/logs/$$name.status; \
	done < $(LOCKSTEP_DIR)/four.txt

	@failed=0; total=0; allowed_total=0; \
	for name in $$(cut -d' ' -f1 $(LOCKSTEP_DIR)/runs.txt $(LOCKSTEP_DIR)/four.txt); do \
	    log=$(LOCKSTEP_DIR)/logs/$$name.log; total=$$((total + 1)); \
	    status=$$(cat $(LOCKSTEP_DIR)/logs/$$name.status 2>/dev/null); \
	    case $$name in bench_*|four_bench_*) own=BENCH ;; *) own=RANDOM ;; esac; \
	    verdict=$$(grep -E "^$$own (PASS|FAIL)" $$log | tail -1); \
	    lockstep=$$(grep -E '^LOCKSTEP (PASS|FAIL)$$' $$log | tail -1); \
	    summaries=$$(grep -c '^LOCKSTEP SUMMARY' $$log); \
	    summary=$$(sed -n 's/^LOCKSTEP SUMMARY samples=\([0-9]\{1,\}\) differences=\([0-9]\{1,\}\) allowed=\([0-9]\{1,\}\) from .*/\1 \2 \3/p' $$log); \
	    samples=$$(echo $$summary | cut -d' ' -f1); \
	    differences=$$(echo $$summary | cut -d' ' -f2); \
	    allowed=$$(echo $$summary | cut -d' ' -f3); \
	    allowed_total=$$((allowed_total + $${allowed:-0})); \
	    errors=$$(grep -c -E '%Error|Assertion failed|RANDOM ERROR|lockstep: .* differs' $$log); \
	    case $$status in 124) ending="timed out after $(LOCKSTEP_TIMEOUT) s" ;; *) ending="exit $${status:-none}" ;; esac; \
	    echo "check-lockstep: $$name: $${verdict:-no verdict}, $${lockstep:-no lock-step verdict}," \
	         "$${samples:-no} samples compared, $${differences:-unknown} differences, $${allowed:-unknown} allowed," \
	         "$$ending"; \
	    grep -m3 -E '%Error|RANDOM ERROR|lockstep: .* differs' $$log; \
	    grep -E '^LOCKSTEP (PORT|ACCESS)' $$log | sed 's/^/    /'; \
	    grep -E '^RANDOM (SUMMARY|FOCUS)' $$log | sed 's/^/    /'; \
	    if [ "$$verdict" != "$$own PASS" ] || [ "$$lockstep" != "LOCKSTEP PASS" ] || [ "$$summaries" != 1 ] || \
	       [ -z "$$summary" ] || [ "$$samples" -eq 0 ] || [ "$$differences" -ne 0 ] || \
	       [ "$$status" != 0 ] || [ "$$errors" -ne 0 ]; then failed=$$((failed + 1)); fi; \
	done; \
	seconds=$$(( $$(date +%s) - $$(cat $(LOCKSTEP_DIR)/start) )); \
	if [ $$total -eq 0 ]; then echo "check-lockstep: FAIL: no run"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "check-lockstep: FAIL: $$failed of $$total runs failed ($$seconds s)"; exit 1; fi; \
	if [ $$allowed_total -lt $(LOCKSTEP_ALLOWED_MIN) ]; then \
	    echo "check-lockstep: FAIL: $$allowed_total allowed samples, fewer than $(LOCKSTEP_ALLOWED_MIN), so the allowance went untested"; \
	    exit 1; \
	fi; \
	cat $(LOCKSTEP_DIR)/logs/*.log | awk -v least=$(LOCKSTEP_ALLOWED_MIN) \
	    -v ports="$$(cat $(LOCKSTEP_DIR)/allowed.txt)" -v access="$$(cat $(LOCKSTEP_DIR)/allowed_access.txt)" ' \
	    /^LOCKSTEP PORT .* allowed=/ { split($$4, f, "="); count[$$3] += f[2] } \
	    /^LOCKSTEP ACCESS / { key = $$3; \
	                          for (i = 4; i <= NF && $$i !~ /^allowed=/; i++) key = key " " $$i; \
	                          split($$i, f, "="); count[key] += f[2] } \
	    END { n = split(ports, list, ","); \
	          for (i = 1; i <= n; i++) kinds[++total] = list[i]; \
	          n = split(access, list, ","); \
	          for (i = 1; i <= n; i++) { split(list[i], f, ":"); \
	              kinds[++total] = f[1] " " f[2] " " tolower(f[3]) (f[4] == "" ? "" : " " f[4]) } \
	          for (i = 1; i <= total; i++) { \
	              printf "check-lockstep: allowed %s: %d samples\n", kinds[i], count[kinds[i]]; \
	              if (count[kinds[i]] < least) { \
	                  printf "check-lockstep: FAIL: allowance %s met %d times, fewer than %d, so it went untested\n", \
	                         kinds[i], count[kinds[i]], least; bad = 1 } } \
	          exit bad }' || exit 1; \
	echo "check-lockstep: PASS: $$total runs, released and patched outputs equal outside the allowances," \
	     "$$allowed_total allowed samples ($$seconds s)"

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# The check must fail at reg_rdata on a patch whose read data gate drops
# the load at the completion of unique-word and coefficient table reads.
# It must also fail without a simulator and with its runs cut by a
# time-out of one second; these two take the bench list alone.
LOCKSTEP_FAIL_SHORT = LOCKSTEP_SEEDS=

check-lockstep-fail:
	@rm -rf $(LOCKSTEP_FAIL_DIR) && mkdir -p $(LOCKSTEP_FAIL_DIR)
	$(call lockstep_expect_fail,dropped_load,,lockstep: $(LOCKSTEP_FAIL_PORT) differs)
	$(call lockstep_expect_fail,no_simulator,$(LOCKSTEP_FAIL_SHORT) VERILATE=$(LOCKSTEP_FAIL_DIR)/none,\
	    FAIL: bench build)
	$(call lockstep_expect_fail,time_out,$(LOCKSTEP_FAIL_SHORT) LOCKSTEP_TIMEOUT=1,\
	    bench_workload: no verdict.* no samples compared.*timed out)

# $(1) case, $(2) settings, $(3) line that the check's output must hold
define lockstep_expect_fail
	@$(MAKE) --no-print-directory check-lockstep LOCKSTEP_PATCHES=$(LOCKSTEP_FAIL_PATCHES) \
	    LOCKSTEP_DIR=$(LOCKSTEP_FAIL_DIR)/$(1) $(2) > $(LOCKSTEP_FAIL_DIR)/$(1).log 2>&1; status=$$?; \
	    grep -E '^check-lockstep: (FAIL|PASS)' $(LOCKSTEP_FAIL_DIR)/$(1).log; \
	    if [ $$status -eq 0 ]; then echo "check-lockstep-fail: $(1): the check passed"; exit 1; fi; \
	    grep -m1 -E -- '$(strip $(3))' $(LOCKSTEP_FAIL_DIR)/$(1).log \
	        || { echo "check-lockstep-fail: $(1): the check failed without '$(strip $(3))'"; exit 1; }; \
	    echo "check-lockstep-fail: $(1): failed as it must"
endef
