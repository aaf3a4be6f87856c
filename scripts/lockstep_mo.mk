# ==============================================================================
# lockstep_mo.mk : btr_fe and btr_mo in lock-step (make include)
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The check of scripts/lockstep.mk with btr_fe's patched RTL as reference
# and btr_mo's as the patched copy, run with the patched bench of mo-bench
# and the runs of designs/btr_mo.json. The random testbench puts a fifth of
# its accesses on BURSTS and REV, and half of its resets wait for the
# acknowledge of a read of either. Each allowance must be met at least
# once, or it went untested. LOCKSTEP_MISSES builds the wrapper's count of
# btr_fe's undetected bursts, which the BURSTS allowance reads.
LOCKSTEP_MO_DIR       ?= build/btr_mo/lockstep
LOCKSTEP_MO_ALLOWED   ?= tests/cases/lockstep_allowed_mo.txt
LOCKSTEP_MO_BENCH_DIR ?= $(MO_BENCH_DIR)

LOCKSTEP_MO_FAIL_DIR       ?= build/btr_mo/lockstep_fail
LOCKSTEP_MO_FAIL_DROPS     ?= tests/cases/lockstep_mo_drops_busy.patch
LOCKSTEP_MO_FAIL_CARRIER   ?= tests/cases/lockstep_mo_bursts_carrier.patch
LOCKSTEP_MO_FAIL_UNCHANGED ?= tests/cases/lockstep_mo_bursts_unchanged.patch
LOCKSTEP_MO_FAIL_REV       ?= tests/cases/lockstep_mo_rev_zero.patch

LOCKSTEP_MO_VARS = LOCKSTEP_ALLOWED=$(LOCKSTEP_MO_ALLOWED) LOCKSTEP_DESIGN=designs/btr_mo.json \
                   LOCKSTEP_BENCH_DIR=$(LOCKSTEP_MO_BENCH_DIR) LOCKSTEP_CASES_DIR=$(LOCKSTEP_MO_BENCH_DIR) \
                   LOCKSTEP_REFERENCE_DIR=$(FE_RTL_DIR) LOCKSTEP_DEFINES=-DLOCKSTEP_MISSES \
                   LOCKSTEP_RANDOM_ARGS='+focus_addr=0D,03 +focus_resets' LOCKSTEP_ALLOWED_MIN=1

# The reference RTL is brought up to date, and the patched bench is rebuilt
# unless another bench folder is given.
define lockstep_mo_prepare
	@test -n "$(FE_PATCHES)" || { echo "$@: FAIL: no RTL patch in eco/btr_fe"; exit 1; }
	@test -n "$(MO_PATCHES)" || { echo "$@: FAIL: no RTL patch in eco/btr_mo"; exit 1; }
	@$(MAKE) --no-print-directory fe-rtl || { echo "$@: FAIL: no reference RTL"; exit 1; }
	@if [ "$(LOCKSTEP_MO_BENCH_DIR)" = "$(MO_BENCH_DIR)" ]; then \
	    $(MAKE) --no-print-directory mo-bench || { echo "$@: FAIL: no patched bench"; exit 1; }; \
	fi
endef

.PHONY: check-lockstep-mo check-lockstep-mo-fail

# ------------------------------------------------------------------------------
# Lock-step check
# ------------------------------------------------------------------------------
check-lockstep-mo:
	$(lockstep_mo_prepare)
	@$(MAKE) --no-print-directory check-lockstep $(LOCKSTEP_MO_VARS) LOCKSTEP_DIR=$(LOCKSTEP_MO_DIR) \
	    LOCKSTEP_PATCHES='$(strip $(FE_PATCHES) $(MO_PATCHES))'

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# The check must fail at reg_rdata when DROPS reads 0 while the resampler
# is busy, an address outside the allowances, and when BURSTS breaks its
# exact allowance by missing the detected bursts of carrier 3 as well. It
# must also fail where equal values break an exact allowance: BURSTS that
# still counts undetected bursts, and REV that reads 0. These two take the
# two-state runs alone. An allowance line without its address must stop
# the check before anything is built.
check-lockstep-mo-fail:
	$(lockstep_mo_prepare)
	@rm -rf $(LOCKSTEP_MO_FAIL_DIR) && mkdir -p $(LOCKSTEP_MO_FAIL_DIR)
	@sed 's/^\(reg_rdata *read *\)0x0D */\1/' $(LOCKSTEP_MO_ALLOWED) > $(LOCKSTEP_MO_FAIL_DIR)/allowed_no_address.txt
	@! cmp -s $(LOCKSTEP_MO_ALLOWED) $(LOCKSTEP_MO_FAIL_DIR)/allowed_no_address.txt \
	    || { echo "check-lockstep-mo-fail: no address removed from $(LOCKSTEP_MO_ALLOWED)"; exit 1; }
	$(call lockstep_mo_expect_fail,drops_busy,LOCKSTEP_PATCHES='$(FE_PATCHES) $(MO_PATCHES) $(LOCKSTEP_MO_FAIL_DROPS)',\
	    lockstep: reg_rdata differs before)
	$(call lockstep_mo_expect_fail,bursts_carrier,\
	    LOCKSTEP_PATCHES='$(FE_PATCHES) $(MO_PATCHES) $(LOCKSTEP_MO_FAIL_CARRIER)',\
	    lockstep: reg_rdata differs from its allowance at read 0d)
	$(call lockstep_mo_expect_fail,bursts_unchanged,LOCKSTEP_FOUR=0 \
	    LOCKSTEP_PATCHES='$(FE_PATCHES) $(MO_PATCHES) $(LOCKSTEP_MO_FAIL_UNCHANGED)',\
	    lockstep: reg_rdata differs from its allowance at read 0d)
	$(call lockstep_mo_expect_fail,rev_zero,LOCKSTEP_FOUR=0 \
	    LOCKSTEP_PATCHES='$(FE_PATCHES) $(MO_PATCHES) $(LOCKSTEP_MO_FAIL_REV)',\
	    lockstep: reg_rdata differs from its allowance at read 03)
	$(call lockstep_mo_expect_fail,allowance_no_address,LOCKSTEP_PATCHES='$(FE_PATCHES) $(MO_PATCHES)' \
	    LOCKSTEP_ALLOWED=$(LOCKSTEP_MO_FAIL_DIR)/allowed_no_address.txt,line [0-9]+ needs a port. read or write. an address)

# $(1) case, $(2) settings, $(3) line that the check's output must hold
define lockstep_mo_expect_fail
	@$(MAKE) --no-print-directory check-lockstep $(LOCKSTEP_MO_VARS) LOCKSTEP_DIR=$(LOCKSTEP_MO_FAIL_DIR)/$(1) $(2) \
	    > $(LOCKSTEP_MO_FAIL_DIR)/$(1).log 2>&1; status=$$?; \
	    grep -E '^check-lockstep: (FAIL|PASS)' $(LOCKSTEP_MO_FAIL_DIR)/$(1).log; \
	    if [ $$status -eq 0 ]; then echo "check-lockstep-mo-fail: $(1): the check passed"; exit 1; fi; \
	    grep -m1 -E -- '$(strip $(3))' $(LOCKSTEP_MO_FAIL_DIR)/$(1).log \
	        || { echo "check-lockstep-mo-fail: $(1): the check failed without '$(strip $(3))'"; exit 1; }; \
	    echo "check-lockstep-mo-fail: $(1): failed as it must"
endef
