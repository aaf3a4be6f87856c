# ==============================================================================
# lockstep_fe.mk : released RTL and btr_fe in lock-step (make include)
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The check of scripts/lockstep.mk, run on the btr_fe patches with the
# patched bench of fe-bench and the runs of designs/btr_fe.json. The random
# testbench puts a fifth of its accesses on MISSES, and at least one
# allowed sample must occur, or the allowance went untested.
LOCKSTEP_FE_DIR       ?= build/btr_fe/lockstep
LOCKSTEP_FE_ALLOWED   ?= tests/cases/lockstep_allowed_fe.txt
LOCKSTEP_FE_BENCH_DIR ?= $(FE_BENCH_DIR)

LOCKSTEP_FE_FAIL_DIR     ?= build/btr_fe/lockstep_fail
LOCKSTEP_FE_FAIL_ADDRESS ?= tests/cases/lockstep_fe_bursts_misses.patch
LOCKSTEP_FE_FAIL_HELD    ?= tests/cases/lockstep_fe_held_misses.patch

LOCKSTEP_FE_VARS = LOCKSTEP_ALLOWED=$(LOCKSTEP_FE_ALLOWED) LOCKSTEP_DESIGN=designs/btr_fe.json \
                   LOCKSTEP_BENCH_DIR=$(LOCKSTEP_FE_BENCH_DIR) LOCKSTEP_CASES_DIR=$(LOCKSTEP_FE_BENCH_DIR) \
                   LOCKSTEP_RANDOM_ARGS=+focus_addr=0E LOCKSTEP_ALLOWED_MIN=1

# The patched bench is rebuilt first unless another bench folder is given.
define lockstep_fe_bench
	@test -n "$(FE_PATCHES)" || { echo "$@: FAIL: no RTL patch in eco/btr_fe"; exit 1; }
	@if [ "$(LOCKSTEP_FE_BENCH_DIR)" = "$(FE_BENCH_DIR)" ]; then \
	    $(MAKE) --no-print-directory fe-bench || { echo "$@: FAIL: no patched bench"; exit 1; }; \
	fi
endef

.PHONY: check-lockstep-fe check-lockstep-fe-fail

# ------------------------------------------------------------------------------
# Lock-step check
# ------------------------------------------------------------------------------
check-lockstep-fe:
	$(lockstep_fe_bench)
	@$(MAKE) --no-print-directory check-lockstep $(LOCKSTEP_FE_VARS) LOCKSTEP_DIR=$(LOCKSTEP_FE_DIR) \
	    LOCKSTEP_PATCHES='$(FE_PATCHES)'

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# The check must fail at reg_rdata when BURSTS reads the MISSES counts, an
# address outside the allowance, and when MISSES read data stay on the port
# after the acknowledge, a cycle outside it. The second case takes the
# two-state runs alone. An allowance line without its address must stop
# the check before anything is built.

check-lockstep-fe-fail:
	$(lockstep_fe_bench)
	@rm -rf $(LOCKSTEP_FE_FAIL_DIR) && mkdir -p $(LOCKSTEP_FE_FAIL_DIR)
	@sed 's/^\(reg_rdata *read *\)0x0E */\1/' $(LOCKSTEP_FE_ALLOWED) > $(LOCKSTEP_FE_FAIL_DIR)/allowed_no_address.txt
	@! cmp -s $(LOCKSTEP_FE_ALLOWED) $(LOCKSTEP_FE_FAIL_DIR)/allowed_no_address.txt \
	    || { echo "check-lockstep-fe-fail: no address removed from $(LOCKSTEP_FE_ALLOWED)"; exit 1; }
	$(call lockstep_fe_expect_fail,wrong_address,LOCKSTEP_PATCHES='$(FE_PATCHES) $(LOCKSTEP_FE_FAIL_ADDRESS)',\
	    lockstep: reg_rdata differs)
	$(call lockstep_fe_expect_fail,held_read_data,LOCKSTEP_FOUR=0 \
	    LOCKSTEP_PATCHES='$(FE_PATCHES) $(LOCKSTEP_FE_FAIL_HELD)',lockstep: reg_rdata differs)
	$(call lockstep_fe_expect_fail,allowance_no_address,LOCKSTEP_PATCHES='$(FE_PATCHES)' \
	    LOCKSTEP_ALLOWED=$(LOCKSTEP_FE_FAIL_DIR)/allowed_no_address.txt,line [0-9]+ needs a port. read or write. an address)

# $(1) case, $(2) settings, $(3) line that the check's output must hold
define lockstep_fe_expect_fail
	@$(MAKE) --no-print-directory check-lockstep $(LOCKSTEP_FE_VARS) LOCKSTEP_DIR=$(LOCKSTEP_FE_FAIL_DIR)/$(1) $(2) \
	    > $(LOCKSTEP_FE_FAIL_DIR)/$(1).log 2>&1; status=$$?; \
	    grep -E '^check-lockstep: (FAIL|PASS)' $(LOCKSTEP_FE_FAIL_DIR)/$(1).log; \
	    if [ $$status -eq 0 ]; then echo "check-lockstep-fe-fail: $(1): the check passed"; exit 1; fi; \
	    grep -m1 -E -- '$(strip $(3))' $(LOCKSTEP_FE_FAIL_DIR)/$(1).log \
	        || { echo "check-lockstep-fe-fail: $(1): the check failed without '$(strip $(3))'"; exit 1; }; \
	    echo "check-lockstep-fe-fail: $(1): failed as it must"
endef
