# ==============================================================================
# fe_checks.mk : own checks of the functional ECO btr_fe (make include)
# ==============================================================================

# The ECO's files are taken as they stand, and a missing one fails. ECO_DIR
# and ECO_SIGNOFF_OUT hold btr_eco, the base of the change.
FE_BASE_DEF   ?= $(ECO_DIR)/eco.def
FE_DEF        ?= $(FE_ECO_DIR)/fe.def
FE_DB         ?= $(FE_ECO_DIR)/fe.odb
FE_NETLIST    ?= $(FE_ECO_DIR)/btr.v
FE_CHAIN_FILE ?= $(FE_ECO_DIR)/scan_chains.tsv
FE_SPARES     ?= spare_*
FE_LIMIT_PCT  ?= 2.0
FE_LEVEL      ?= btr_eco

# $(1) target, $(2) files
define fe_need
	@for file in $(2); do \
	    test -s $$file || { echo "$(1): FAIL: $$file is missing"; exit 1; }; \
	done
endef

.PHONY: check-changes-fe check-changes-fe-fail fe-chains fe-chains-base fe-chains-fail check-scan-spares-fail \
        report-clocks-eco-fe check-clocks-fe check-paths-fe own-checks-fe check-fe-fail

# ------------------------------------------------------------------------------
# Change count against btr_eco
# ------------------------------------------------------------------------------
# Taken on the placed ECO before routing (FE_CHANGES_DEF=$(FE_ECO_DIR)/place.def)
# and on the routed one, each against the flow's change list of that stage.
# Spare cells count apart from the 2 % limit. They stay out of the list,
# whose summary gives their number.
FE_CHANGES_DEF  ?= $(FE_DEF)
FE_CHANGES_LIST ?= $(if $(filter $(FE_DEF),$(FE_CHANGES_DEF)),$(FE_ECO_DIR)/fe_changes.txt,\
                   $(if $(filter %/place.def,$(FE_CHANGES_DEF)),$(FE_ECO_DIR)/fe_changes_placed.txt))
FE_CHANGES       = python3 scripts/eco_changes.py --limit $(FE_LIMIT_PCT) --base-name btr_eco \
                   --spares '$(FE_SPARES)' --by-unit

check-changes-fe: fe-kit
	$(call fe_need,$@,$(FE_BASE_DEF) $(FE_CHANGES_DEF) $(FE_KIT)/cells.txt $(FE_CHANGES_LIST))
	@mkdir -p $(FE_CHECKS_DIR)
	@report=$(FE_CHECKS_DIR)/changes_$(notdir $(basename $(FE_CHANGES_DEF))).txt; \
	$(FE_CHANGES) --frozen $(FE_BASE_DEF) --eco $(FE_CHANGES_DEF) --cells $(FE_KIT)/cells.txt \
	    $(addprefix --list ,$(FE_CHANGES_LIST)) > $$report 2>&1; status=$$?; \
	cat $$report; exit $$status

# The count must reject the hand-written ECO of tests/cases, with spare
# cells that drive a flop, float and take a signal, a change list that
# names a spare, leaves out a move and miscounts the spares, a turned SRAM
# and too many changes. Its table must give the added flop and the removed
# gate to u_regs and the new leaf buffer to the clock tree. A layout
# without connectivity must fail as unread.
check-changes-fe-fail: CHECKS_DIR = $(FE_CHECKS_DIR)
check-changes-fe-fail: fe-kit
	$(call expect_faults,fe_changes,$(FE_CHANGES) --frozen tests/cases/fe_base.def --eco tests/cases/fe_broken.def \
	    --cells $(FE_KIT)/cells.txt --list tests/cases/fe_broken_changes.txt,\
	    'spare cell spare_1 drives 1 pin from Y' 'spare cell spare_2 leaves its input B open' \
	    'spare cell spare_3 input A is not tied' 'spare cell spare_3 stands in the change list' \
	    '_202_ moved in the layouts but not in the change list' \
	    'the change list.s summary disagrees with the layouts: moved 1 against 2' \
	    'the change list.s summary gives 4 spare cells against 5 in the layout' \
	    'macro u_uw.u_sram.u_macro moved from .* to .*FN' '5 of 8 instances changed.* over 2.0%')
	@for row in '^u_regs +1 +1 +0 +0 +2$$' '^clock tree +1 +0 +0 +0 +1$$' '^u_sched +0 +0 +1 +1 +1$$' \
	            '^Spare cells spare_\*: 5 in the layout'; do \
	    grep -Eq "$$row" $(CHECKS_DIR)/cases/fe_changes.log \
	        || { echo "fe_changes: no line '$$row' in the report"; exit 1; }; \
	done; \
	echo "fe_changes: units and spare cells counted as planted"
	$(call expect_fail,fe_changes_nets,$(FE_CHANGES) --frozen tests/cases/eco_frozen.def \
	    --eco tests/cases/eco_moved.def --cells $(FE_KIT)/cells.txt,has no NETS section)

# ------------------------------------------------------------------------------
# Scan chains of the final netlist
# ------------------------------------------------------------------------------
# Traced from scan_in to scan_out through the scan data pins, since the ECO
# adds flops to the chains of btr_eco. A failed trace leaves no file.
FE_TRACE = python3 scripts/scan_chains.py --spares '$(FE_SPARES)'

fe-chains:
	$(call fe_need,$@,$(FE_NETLIST))
	$(FE_TRACE) $(FE_NETLIST) --out $(FE_CHAIN_FILE)

# On btr_eco's netlist the trace must give the stitch's own chain file.
fe-chains-base:
	$(call fe_need,$@,$(ECO_DIR)/btr.v $(FLOW_DIR)/scan_chains.tsv)
	@mkdir -p $(FE_CHECKS_DIR)
	$(FE_TRACE) $(ECO_DIR)/btr.v --out $(FE_CHECKS_DIR)/btr_eco_chains.tsv
	@grep -v '^#' $(FE_CHECKS_DIR)/btr_eco_chains.tsv > $(FE_CHECKS_DIR)/btr_eco_chains.traced
	@grep -v '^#' $(FLOW_DIR)/scan_chains.tsv > $(FE_CHECKS_DIR)/btr_eco_chains.stitched
	@cmp -s $(FE_CHECKS_DIR)/btr_eco_chains.traced $(FE_CHECKS_DIR)/btr_eco_chains.stitched \
	    || { diff $(FE_CHECKS_DIR)/btr_eco_chains.traced $(FE_CHECKS_DIR)/btr_eco_chains.stitched | head; \
	         echo "fe-chains-base: FAIL: the traced chains differ from $(FLOW_DIR)/scan_chains.tsv"; exit 1; }
	@echo "fe-chains-base: the chains of $(ECO_DIR)/btr.v equal $(FLOW_DIR)/scan_chains.tsv, $$(grep -c . $(FE_CHECKS_DIR)/btr_eco_chains.traced) lines"

# The trace must reject the netlist with chain 4 cut, and the one whose
# chains cross clocks, fork, invert, take a clock through a multiplexer,
# hold a spare flop and leave a tied flop out. The tied spare flop must
# pass.
fe-chains-fail: CHECKS_DIR = $(FE_CHECKS_DIR)
fe-chains-fail:
	@rm -f $(FE_CHECKS_DIR)/cases/cut_chains.tsv
	$(call expect_faults,scan_chains_cut,$(FE_TRACE) tests/cases/scan_broken_chain.v \
	    --out $(FE_CHECKS_DIR)/cases/cut_chains.tsv,\
	    'chain 4 is broken after head_4' 'scan flop tail_4 is in no chain')
	@test ! -e $(FE_CHECKS_DIR)/cases/cut_chains.tsv || { echo "scan_chains_cut: chain file written"; exit 1; }
	$(call expect_faults,scan_chains_tangled,$(FE_TRACE) tests/cases/scan_tangled_chains.v \
	    --out $(FE_CHECKS_DIR)/cases/tangled_chains.tsv,\
	    'chain 0 crosses clocks' 'chain 1: head_1 feeds 2 scan inputs' 'the scan data of tail_2 is inverted' \
	    'chain 5: the clock of tail_5 comes from sg13g2_mux2_1' 'scan flop loose_0 is in no chain' \
	    'spare flop spare_flop_4 stands in chain 4')
	@! grep -q 'spare_flop_0' $(FE_CHECKS_DIR)/cases/scan_chains_tangled.log \
	    || { echo "scan_chains_tangled: the tied spare flop was not let pass"; exit 1; }

# The shift check must reject a chain file that holds a spare flop. With
# that line removed it must still find the two functional flops in no
# chain and let both spare flops pass.
check-scan-spares-fail: CHECKS_DIR = $(FE_CHECKS_DIR)
check-scan-spares-fail:
	$(call need_tool,SIM,$@)
	$(call expect_fail,scan_shift_spare,python3 scripts/scan_shift.py --netlist tests/cases/scan_tangled_chains.v \
	    --chains tests/cases/scan_tangled_chains.tsv --spares '$(FE_SPARES)' --work $(FE_CHECKS_DIR)/cases/scan \
	    --yosys '$(YOSYS)' $(SIM_ARGS),spare flop spare_flop_4 stands in a chain)
	@grep -v 'spare_flop_4' tests/cases/scan_tangled_chains.tsv > $(FE_CHECKS_DIR)/cases/scan_no_spare.tsv
	$(call expect_fail,scan_shift_loose,python3 scripts/scan_shift.py --netlist tests/cases/scan_tangled_chains.v \
	    --chains $(FE_CHECKS_DIR)/cases/scan_no_spare.tsv --spares '$(FE_SPARES)' --work $(FE_CHECKS_DIR)/cases/scan \
	    --yosys '$(YOSYS)' $(SIM_ARGS),2 scan flops of the netlist are in no chain)

# ------------------------------------------------------------------------------
# Clocks against btr_eco
# ------------------------------------------------------------------------------
# As for the power derivative: core_clk mean insertion delay, skew and mean
# SRAM advance within 0.1 ns of btr_eco's at slow and fast, and the advance
# in its window at slow, all on sign-off's parasitics. btr_eco's report is
# written beside the ECO's checks when it is missing. Where btr_eco's own
# sign-off parasitics are gone, its own-checks report stands in for it
# (FE_CLOCK_AGAINST=$(ECO_DIR)/checks/clocks/report.txt).
FE_CLOCK_SPEF    ?= slow=$(FE_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
                    typ=$(FE_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
                    fast=$(FE_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
FE_ECO_SPEF      ?= slow=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
                    typ=$(ECO_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
                    fast=$(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
FE_CLOCK_AGAINST ?= $(FE_CHECKS_DIR)/btr_eco_clocks/report.txt

spef_files = $(foreach entry,$(1),$(lastword $(subst =, ,$(entry))))

report-clocks-eco-fe:
	$(call fe_need,$@,$(ECO_DIR)/eco.odb $(call spef_files,$(FE_ECO_SPEF)))
	$(MAKE) --no-print-directory check-clocks CLOCK_DB=$(ECO_DIR)/eco.odb CLOCK_SPEF='$(FE_ECO_SPEF)' \
	    CHECKS_DIR=$(FE_CHECKS_DIR)/btr_eco_clocks CLOCK_ARGS=
	@mkdir -p $(dir $(FE_CLOCK_AGAINST))
	@mv $(FE_CHECKS_DIR)/btr_eco_clocks/clocks/report.txt $(FE_CLOCK_AGAINST)

check-clocks-fe:
	$(call fe_need,$@,$(FE_DB) $(call spef_files,$(FE_CLOCK_SPEF)))
	@test -s $(FE_CLOCK_AGAINST) || $(MAKE) --no-print-directory report-clocks-eco-fe
	$(MAKE) --no-print-directory check-clocks CLOCK_DB=$(FE_DB) CLOCK_SPEF='$(FE_CLOCK_SPEF)' \
	    CLOCK_ARGS='--against $(FE_CLOCK_AGAINST) --against-name btr_eco' CHECKS_DIR=$(FE_CHECKS_DIR)

# ------------------------------------------------------------------------------
# SRAM and reset paths
# ------------------------------------------------------------------------------
# The period comes from BTR_LEVEL in the environment of every timing run.
check-paths-fe:
	$(call fe_need,$@,$(FE_NETLIST) $(FE_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    $(FE_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef)
	BTR_LEVEL=$(FE_LEVEL) $(MAKE) --no-print-directory check-paths BTR_LEVEL=$(FE_LEVEL) \
	    PATHS_NETLIST=$(FE_NETLIST) PATHS_SIGNOFF=$(FE_SIGNOFF_OUT) PATHS_SDC=constraints/btr_func.sdc \
	    PATHS_OUT=$(FE_CHECKS_DIR)/paths CHECKS_DIR=$(FE_CHECKS_DIR)

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
# Change count and chain file, then scan shift through every chain,
# four-state reset of the final netlist, hold-buffer share, clocks against
# btr_eco, SRAM and reset paths, footprint and banned cells. Every step
# runs, and any failure fails the target.
own-checks-fe:
	$(call fe_need,$@,$(FE_DEF) $(FE_DB) $(FE_NETLIST) $(FE_KIT)/cells.txt)
	@status=0; \
	for step in check-changes-fe fe-chains; do \
	    echo "==== $$step"; \
	    $(MAKE) --no-print-directory $$step || { status=1; echo "own-checks-fe: FAIL: $$step"; }; \
	done; \
	echo "==== scan shift"; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FE_NETLIST) SCAN_CHAINS=$(FE_CHAIN_FILE) \
	    SCAN_ARGS="--spares '$(FE_SPARES)'" CHECKS_DIR=$(FE_CHECKS_DIR) \
	    || { status=1; echo "own-checks-fe: FAIL: scan shift"; }; \
	echo "==== four-state reset"; \
	python3 scripts/xprop.py --design designs/btr_fe.json --netlist $(FE_NETLIST) \
	    --work $(FE_CHECKS_DIR)/xprop_netlist $(SIM_ARGS) \
	    || { status=1; echo "own-checks-fe: FAIL: four-state reset"; }; \
	echo "==== hold buffers"; \
	python3 scripts/hold_buffers.py $(FE_DEF) || { status=1; echo "own-checks-fe: FAIL: hold buffers"; }; \
	for step in check-clocks-fe check-paths-fe; do \
	    echo "==== $$step"; \
	    $(MAKE) --no-print-directory $$step || { status=1; echo "own-checks-fe: FAIL: $$step"; }; \
	done; \
	echo "==== footprint"; \
	$(FOOTPRINT_CHECK) $(FE_DEF) || { status=1; echo "own-checks-fe: FAIL: footprint"; }; \
	echo "==== banned cells"; \
	$(CELLS_CHECK) $(FE_DEF) --cells $(FE_KIT)/cells.txt || { status=1; echo "own-checks-fe: FAIL: banned cells"; }; \
	test $$status -eq 0 && echo "own-checks-fe: every check passed"; \
	exit $$status

# Bad inputs of what is new for the ECO. The shift, reset, hold, clock,
# path, footprint and cell checks keep theirs: check-scripts-fail,
# check-clocks-lp-fail, check-paths-fail, check-footprint-fail and
# check-cells-fail.
check-fe-fail: check-changes-fe-fail fe-chains-fail check-scan-spares-fail

# ------------------------------------------------------------------------------
# Mutant proofs
# ------------------------------------------------------------------------------
# Sign-off's surviving mutants of btr_fe lie in released logic, the six that
# check-mutant-proofs proves on the frozen RTL. The same proofs run here on
# the patched RTL (tests/mutants/fe_proofs.txt), the request proof with the
# kept MISSES term cut.
.PHONY: check-mutant-proofs-fe
check-mutant-proofs-fe: fe-rtl
	$(MUTANT_PROOF) --rtl $(FE_RTL_DIR) --design designs/btr_fe.json --seconds $(MUTANT_SECONDS) \
	    --list tests/mutants/fe_proofs.txt --work $(FE_CHECKS_DIR)/mutants
