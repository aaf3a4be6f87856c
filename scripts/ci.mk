# ==============================================================================
# ci.mk : continuous-integration run (make include)
# ==============================================================================

CI_DIR ?= build/ci
comma  := ,

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
# Each step records PASS or FAIL and its seconds in CI_DIR/results;
# ci-summary prints the count and fails when any step failed or none ran.
define ci_step
	@mkdir -p $(CI_DIR)
	@echo "==== $(1)"
	@start=$$(date +%s); \
	 if $(2); then verdict=PASS; else verdict=FAIL; fi; \
	 echo "$$verdict $(1) $$(( $$(date +%s) - start )) s" >> $(CI_DIR)/results
endef

.PHONY: ci ci-lane-levels ci-lane-proofs ci-lane-ecos ci-function ci-layout ci-equivalence ci-early \
        ci-own-checks ci-proofs ci-grade ci-lp ci-lp-lockstep ci-fe ci-mo ci-summary

# Three lanes run side by side, each one step after another: the frozen
# level with the grade and the power derivative; the mutant proofs and the
# derivative's lock-step check; and the two ECOs. The derivatives'
# floorplan checks compare with the frozen level's netlist and floorplan,
# so they follow it in its lane. Every step writes to folders of its own
# but for the patched copies of the RTL and the bench, which two lanes can
# make at once: each call patches in a folder of its own and moves a
# changed file into place whole. Each lane's output is printed whole when
# it ends.
CI_LANES := ci-lane-levels ci-lane-proofs ci-lane-ecos

ci:
	@rm -rf $(CI_DIR)
	@$(MAKE) --no-print-directory -j$(words $(CI_LANES)) --output-sync=recurse $(CI_LANES)
	@$(MAKE) --no-print-directory ci-summary

ci-lane-levels:
	@$(MAKE) --no-print-directory -j1 ci-function ci-layout ci-equivalence ci-early ci-own-checks ci-grade ci-lp

ci-lane-proofs:
	@$(MAKE) --no-print-directory -j1 ci-proofs ci-lp-lockstep

ci-lane-ecos:
	@$(MAKE) --no-print-directory -j1 ci-fe ci-mo

ci-function:
	$(call ci_step,function,$(MAKE) --no-print-directory ingest-bench && signoff run signoff/btr.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_DIR)/function)

ci-layout:
	$(call ci_step,layout,$(MAKE) --no-print-directory ci-flow)

ci-equivalence:
	$(call ci_step,equivalence,$(MAKE) --no-print-directory equivalence NETLIST=$(FLOW_DIR)/place.v)

ci-early:
	$(call ci_step,early,signoff run signoff/btr.toml --early $(FLOW_DIR)/place.def --out $(CI_DIR)/early)

ci-own-checks:
	$(call ci_step,own-checks,$(MAKE) --no-print-directory check-scripts-fail)
	$(call ci_step,ingest-cases,$(MAKE) --no-print-directory check-ingest-cases-fail)

ci-proofs:
	$(call ci_step,mutant-proofs,$(MAKE) --no-print-directory check-mutant-proofs check-mutant-proofs-fail CHECKS_DIR=$(CI_DIR)/checks)

# The 150 MHz grade: its bench at 6.666 ns (sign-off reads the updated
# kit's extraction rules, so the kit is derived first), its flow through global
# placement with the floorplan and footprint checks, the equivalence of its
# placed netlist and the early sign-off of its placed layout
ci-grade:
	$(call ci_step,grade-function,$(MAKE) --no-print-directory grade-kit ingest-bench && \
	    signoff run signoff/btr_150.toml --only lock$(comma)design$(comma)bench --out $(CI_DIR)/function_150)
	$(call ci_step,grade-layout,$(MAKE) --no-print-directory check-floorplan-150 check-floorplan-150-selftest \
	    check-footprint-fail check-cells-fail)
	$(call ci_step,grade-equivalence,$(MAKE) --no-print-directory grade-equivalence)
	$(call ci_step,grade-early,signoff run signoff/btr_150.toml --early $(GRADE_FLOW_DIR)/place.def --out $(CI_DIR)/early_150)

# The power derivative: its bench on the patched RTL (with the updated kit
# derived first, as for the grade), its flow through global placement with
# the floorplan, footprint and growth checks, the equivalence of its placed
# netlist with the patched RTL and the early sign-off of its placed layout.
# The lock-step comparison of its patched RTL with the released one runs in
# the lane of the mutant proofs.
ci-lp:
	$(call ci_step,lp-function,$(MAKE) --no-print-directory lp-rtl lp-kit ingest-bench && \
	    signoff run signoff/btr_lp.toml --only lock$(comma)design$(comma)bench --out $(CI_DIR)/function_lp)
	$(call ci_step,lp-layout,$(MAKE) --no-print-directory check-floorplan-lp check-floorplan-lp-selftest \
	    check-clock-branch-fail)
	$(call ci_step,lp-equivalence,$(MAKE) --no-print-directory lp-equivalence)
	$(call ci_step,lp-early,signoff run signoff/btr_lp.toml --early $(LP_FLOW_DIR)/place.def --out $(CI_DIR)/early_lp)

ci-lp-lockstep:
	$(call ci_step,lp-lockstep,$(MAKE) --no-print-directory check-lockstep check-lockstep-fail)

# The functional ECO: its patched bench on the patched RTL, the lock-step
# comparison with the released RTL and its bad input, synthesis of the
# patched RTL with the equivalence check of its netlist, the early sign-off
# of that netlist, and the bad inputs of its own checks. Its layout needs
# btr_eco's routed database, which only make signoff builds.
ci-fe:
	$(call ci_step,fe-function,$(MAKE) --no-print-directory fe-rtl fe-bench fe-kit && \
	    signoff run signoff/btr_fe.toml --only lock$(comma)design$(comma)bench --out $(CI_DIR)/function_fe)
	$(call ci_step,fe-lockstep,$(MAKE) --no-print-directory check-lockstep-fe check-lockstep-fe-fail)
	$(call ci_step,fe-equivalence,$(MAKE) --no-print-directory fe-equivalence-synth)
	$(call ci_step,fe-early,signoff run signoff/btr_fe.toml --early $(FE_SYNTH_DIR)/synth.v --out $(CI_DIR)/early_fe)
	$(call ci_step,fe-own-checks,$(MAKE) --no-print-directory check-fe-fail FE_CHECKS_DIR=$(CI_DIR)/checks_fe)

# The metal-only ECO: its patched bench on the patched RTL, the lock-step
# comparison with btr_fe's RTL and its bad inputs, synthesis of the patched
# RTL with the equivalence check of its netlist and the early sign-off of
# that netlist. Its layout needs btr_fe's routed database, which only make
# signoff builds.
ci-mo:
	$(call ci_step,mo-function,$(MAKE) --no-print-directory mo-rtl mo-bench mo-kit && \
	    signoff run signoff/btr_mo.toml --only lock$(comma)design$(comma)bench --out $(CI_DIR)/function_mo)
	$(call ci_step,mo-lockstep,$(MAKE) --no-print-directory check-lockstep-mo check-lockstep-mo-fail)
	$(call ci_step,mo-equivalence,$(MAKE) --no-print-directory mo-equivalence-synth)
	$(call ci_step,mo-early,signoff run signoff/btr_mo.toml --early $(MO_SYNTH_DIR)/synth.v --out $(CI_DIR)/early_mo)

ci-summary:
	@test -s $(CI_DIR)/results || { echo "ci: no step ran"; exit 1; }
	@cat $(CI_DIR)/results
	@passed=$$(grep -c '^PASS' $(CI_DIR)/results); failed=$$(grep -c '^FAIL' $(CI_DIR)/results); \
	 echo "$$passed passed, $$failed failed"; test $$failed -eq 0
