# ==============================================================================
# mo_checks.mk : own checks of the metal-only ECO btr_mo (make include)
# ==============================================================================

# The ECO's files are taken as they stand, and a missing one fails. The
# FE_ variables hold btr_fe, the base of the change.
MO_DEF        ?= $(MO_ECO_DIR)/mo.def
MO_DB         ?= $(MO_ECO_DIR)/mo.odb
MO_NETLIST    ?= $(MO_ECO_DIR)/btr.v
MO_CHAIN_FILE ?= $(FE_ECO_DIR)/scan_chains.tsv
MO_LAYER_NAMES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MO_LEVEL      ?= btr_eco

.PHONY: mo-chains mo-chains-fail mo-mask-layers mo-mask-layers-fail mo-paths-fail report-clocks-fe-mo check-clocks-mo \
        check-paths-mo own-checks-mo check-mo-map-fail check-mo-fail

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# The change takes no flop, so the chains traced from the final netlist
# must equal btr_fe's chain description line for line.
MO_TRACE = python3 scripts/scan_chains.py --spares '$(FE_SPARES)'

define mo_chains_equal
	@mkdir -p $(MO_CHECKS_DIR)
	$(MO_TRACE) $(1) --out $(MO_CHECKS_DIR)/$(3).tsv
	@grep -v '^#' $(MO_CHECKS_DIR)/$(3).tsv > $(MO_CHECKS_DIR)/$(3).traced
	@grep -v '^#' $(2) > $(MO_CHECKS_DIR)/$(3).described
	@cmp -s $(MO_CHECKS_DIR)/$(3).traced $(MO_CHECKS_DIR)/$(3).described \
	    || { diff $(MO_CHECKS_DIR)/$(3).traced $(MO_CHECKS_DIR)/$(3).described | head -6; \
	         echo "mo-chains: FAIL: the chains of $(1) differ from $(2)"; exit 1; }
	@echo "mo-chains: the chains of $(1) equal $(2), $$(grep -c . $(MO_CHECKS_DIR)/$(3).traced) flops"
endef

mo-chains:
	$(call fe_need,$@,$(MO_NETLIST) $(MO_CHAIN_FILE))
	$(call mo_chains_equal,$(MO_NETLIST),$(MO_CHAIN_FILE),chains)

# Two flops of chain 1 swapped in the description must fail.
mo-chains-fail:
	$(call fe_need,$@,$(MO_NETLIST) $(MO_CHAIN_FILE))
	@mkdir -p $(MO_CHECKS_DIR)/cases
	@awk -F'\t' '!/^#/ && $$1 == 1 { count++; if (count == 5) { held = $$0; next } if (count == 6) { print; print held; next } } \
	    { print }' $(MO_CHAIN_FILE) > $(MO_CHECKS_DIR)/cases/chains_swapped.tsv
	@! cmp -s $(MO_CHAIN_FILE) $(MO_CHECKS_DIR)/cases/chains_swapped.tsv \
	    || { echo "mo-chains-fail: no two flops swapped"; exit 1; }
	@$(MAKE) --no-print-directory mo-chains MO_CHAIN_FILE=$(MO_CHECKS_DIR)/cases/chains_swapped.tsv \
	    > $(MO_CHECKS_DIR)/cases/mo_chains.log 2>&1; status=$$?; \
	    grep 'FAIL' $(MO_CHECKS_DIR)/cases/mo_chains.log | head -2; \
	    if [ $$status -eq 0 ]; then echo "mo-chains-fail: passed a swapped description"; exit 1; fi; \
	    grep -q 'mo-chains: FAIL: the chains of' $(MO_CHECKS_DIR)/cases/mo_chains.log \
	        || { echo "mo-chains-fail: failed without the message"; exit 1; }; \
	    echo "mo-chains-fail: bad input rejected"

# ------------------------------------------------------------------------------
# Mask layers against btr_fe
# ------------------------------------------------------------------------------
# A hand-off list for the chip, with no verdict of its own, since sign-off's
# frozen check holds the base layers. It fails only when it cannot read.
mo-mask-layers:
	$(call fe_need,$@,$(FE_ECO_DIR)/btr.gds $(MO_ECO_DIR)/btr.gds $(MO_LAYER_NAMES))
	$(HANDOFF_PYTHON) scripts/mask_layers.py $(FE_ECO_DIR)/btr.gds $(MO_ECO_DIR)/btr.gds \
	    --names $(MO_LAYER_NAMES) --out $(MO_ECO_DIR)/mo_mask_layers.txt

# A file that is no GDS must stop it.
mo-mask-layers-fail: CHECKS_DIR = $(MO_CHECKS_DIR)
mo-mask-layers-fail:
	$(call expect_fail,mask_layers,$(HANDOFF_PYTHON) scripts/mask_layers.py $(FE_ECO_DIR)/btr.gds \
	    tests/cases/scan_broken_chain.v --names $(MO_LAYER_NAMES) --out $(MO_CHECKS_DIR)/cases/mask_layers.txt,FAIL: tests/cases/scan_broken_chain.v cannot be read)

# ------------------------------------------------------------------------------
# Clocks against btr_fe
# ------------------------------------------------------------------------------
# The tree is untouched, so insertion delay, skew and SRAM advance stay
# within 0.1 ns of btr_fe's at slow and fast, on sign-off's parasitics.
MO_CLOCK_SPEF    ?= slow=$(MO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
                    typ=$(MO_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
                    fast=$(MO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
MO_CLOCK_AGAINST ?= $(FE_CHECKS_DIR)/clocks/report.txt

report-clocks-fe-mo:
	$(call fe_need,$@,$(FE_DB) $(call spef_files,$(FE_CLOCK_SPEF)))
	$(MAKE) --no-print-directory check-clocks-fe CHECKS_DIR=$(FE_CHECKS_DIR)

check-clocks-mo:
	$(call fe_need,$@,$(MO_DB) $(call spef_files,$(MO_CLOCK_SPEF)))
	@test -s $(MO_CLOCK_AGAINST) || $(MAKE) --no-print-directory report-clocks-fe-mo
	$(MAKE) --no-print-directory check-clocks CLOCK_DB=$(MO_DB) CLOCK_SPEF='$(MO_CLOCK_SPEF)' \
	    CLOCK_ARGS='--against $(MO_CLOCK_AGAINST) --against-name btr_fe' CHECKS_DIR=$(MO_CHECKS_DIR)

# ------------------------------------------------------------------------------
# SRAM and reset paths
# ------------------------------------------------------------------------------
check-paths-mo:
	$(call fe_need,$@,$(MO_NETLIST) $(MO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    $(MO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef)
	BTR_LEVEL=$(MO_LEVEL) $(MAKE) --no-print-directory check-paths BTR_LEVEL=$(MO_LEVEL) \
	    PATHS_NETLIST=$(MO_NETLIST) PATHS_SIGNOFF=$(MO_SIGNOFF_OUT) PATHS_SDC=constraints/btr_func.sdc \
	    PATHS_OUT=$(MO_CHECKS_DIR)/paths CHECKS_DIR=$(MO_CHECKS_DIR)

# ------------------------------------------------------------------------------
# Paths through the change
# ------------------------------------------------------------------------------
# Every line of the ECO's path report must give a slack, or no path for a
# hold check that starts in the cfg_clk domain, and no slack may be
# negative.
MO_PATHS_CHECK = awk '/^\#/ || /^stage / { next } \
    { slack = ""; for (i = 4; i <= NF; i++) if ($$i ~ /^-?[0-9]+\.[0-9]+$$/ || $$i == "no") { slack = $$i; break } } \
    slack == "" { print "mo_paths: FAIL: no slack in: " $$0; bad++; next } \
    slack == "no" && $$2 != "hold" { print "mo_paths: FAIL: no " $$2 " path in: " $$0; bad++; next } \
    slack != "no" && slack + 0 < 0 { print "mo_paths: FAIL: negative slack in: " $$0; bad++ } \
    slack != "" { lines++ } \
    END { if (!lines) { print "mo_paths: FAIL: no path read"; bad++ } \
          if (!bad) print "mo_paths: PASS, " lines " lines"; exit bad > 0 }'

# A report with a negative slack must fail.
mo-paths-fail: CHECKS_DIR = $(MO_CHECKS_DIR)
mo-paths-fail:
	$(call expect_fail,mo_paths,$(MO_PATHS_CHECK) tests/cases/mo_paths_negative.txt,negative slack in)

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
# Chains against btr_fe's description, scan shift through every chain with
# that description, four-state reset of the final netlist, hold-buffer
# share, clocks against btr_fe, SRAM and reset paths, footprint, banned
# cells and the mask-layer list. Every step runs, and any failure fails
# the target.
own-checks-mo:
	$(call fe_need,$@,$(MO_DEF) $(MO_DB) $(MO_NETLIST) $(MO_KIT)/cells.txt $(MO_ECO_DIR)/mo_paths.txt)
	@status=0; \
	echo "==== mo-chains"; \
	$(MAKE) --no-print-directory mo-chains || { status=1; echo "own-checks-mo: FAIL: mo-chains"; }; \
	echo "==== scan shift"; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(MO_NETLIST) SCAN_CHAINS=$(MO_CHAIN_FILE) \
	    SCAN_ARGS="--spares '$(FE_SPARES)'" CHECKS_DIR=$(MO_CHECKS_DIR) \
	    || { status=1; echo "own-checks-mo: FAIL: scan shift"; }; \
	echo "==== four-state reset"; \
	python3 scripts/xprop.py --design designs/btr_mo.json --netlist $(MO_NETLIST) \
	    --work $(MO_CHECKS_DIR)/xprop_netlist $(SIM_ARGS) \
	    || { status=1; echo "own-checks-mo: FAIL: four-state reset"; }; \
	echo "==== hold buffers"; \
	python3 scripts/hold_buffers.py $(MO_DEF) || { status=1; echo "own-checks-mo: FAIL: hold buffers"; }; \
	for step in check-clocks-mo check-paths-mo mo-mask-layers; do \
	    echo "==== $$step"; \
	    $(MAKE) --no-print-directory $$step || { status=1; echo "own-checks-mo: FAIL: $$step"; }; \
	done; \
	echo "==== footprint"; \
	$(FOOTPRINT_CHECK) $(MO_DEF) || { status=1; echo "own-checks-mo: FAIL: footprint"; }; \
	echo "==== banned cells"; \
	$(CELLS_CHECK) $(MO_DEF) --cells $(MO_KIT)/cells.txt || { status=1; echo "own-checks-mo: FAIL: banned cells"; }; \
	echo "==== paths through the change"; \
	$(MO_PATHS_CHECK) $(MO_ECO_DIR)/mo_paths.txt || { status=1; echo "own-checks-mo: FAIL: a path through the change"; }; \
	test $$status -eq 0 && echo "own-checks-mo: every check passed"; \
	exit $$status

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# The mapping must stop on a term that the resynthesized netlist lacks, on
# a load net that btr_fe lacks, and on a mapped term that uses a cell of
# no spare kind.
MO_MAP_CONES = python3 flow/mo_map.py cones --new $(MO_SYNTH_DIR)/synth.v --old $(FE_ECO_DIR)/btr.v \
               $(addprefix --lib ,$(MO_PATCH_LIBS)) --verilog $(MO_CHECKS_DIR)/cases/terms.v \
               --table $(MO_CHECKS_DIR)/cases/terms.tsv

check-mo-map-fail: CHECKS_DIR = $(MO_CHECKS_DIR)
check-mo-map-fail:
	$(call fe_need,$@,$(MO_SYNTH_DIR)/synth.v $(FE_ECO_DIR)/btr.v $(MO_ECO_DIR)/terms.tsv)
	$(call expect_fail,mo_map_term,$(MO_MAP_CONES) --replace u_regs.no_such_term=u_resamp.burst_event,\
	    the term u_regs.no_such_term has no driver)
	$(call expect_fail,mo_map_target,$(MO_MAP_CONES) --replace u_regs.count_event=u_resamp.no_such_event,\
	    net u_resamp.no_such_event is not driven in the old netlist)
	@mkdir -p $(MO_CHECKS_DIR)/cases/mapped_and2
	@cp $(MO_ECO_DIR)/mapped/*.v $(MO_CHECKS_DIR)/cases/mapped_and2/
	@cp tests/cases/mo_term_0_and2.v $(MO_CHECKS_DIR)/cases/mapped_and2/mo_term_0.v
	$(call expect_fail,mo_map_kind,python3 flow/mo_map.py patch --table $(MO_ECO_DIR)/terms.tsv \
	    --mapped-dir $(MO_CHECKS_DIR)/cases/mapped_and2 $(addprefix --lib ,$(MO_PATCH_LIBS)) \
	    --kinds '$(MO_SPARE_KINDS)' --tie-low $(MO_TIE_LOW) --out $(MO_CHECKS_DIR)/cases/patch.tsv,\
	    is a sg13g2_and2_1. which no spare is)

check-mo-fail: check-mo-map-fail mo-chains-fail mo-mask-layers-fail mo-paths-fail

# ------------------------------------------------------------------------------
# Mutant proofs
# ------------------------------------------------------------------------------
# Sign-off's surviving mutants of btr_mo are the six released ones, proved
# here on the patched RTL (tests/mutants/mo_proofs.txt), the request proof
# with both kept terms of u_regs cut.
.PHONY: check-mutant-proofs-mo
check-mutant-proofs-mo: mo-rtl
	$(MUTANT_PROOF) --rtl $(MO_RTL_DIR) --design designs/btr_mo.json --seconds $(MUTANT_SECONDS) \
	    --list tests/mutants/mo_proofs.txt --work $(MO_CHECKS_DIR)/mutants
