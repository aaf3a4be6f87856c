# ==============================================================================
# grade_checks.mk : own checks of the speed grade btr_150 (make include)
# ==============================================================================

# Each check first builds the grade up to the stage that it reads. With
# GRADE_BUILD=no it takes the grade's files as they stand, and a missing one
# fails. SYNTH_DIR and FLOW_DIR hold the frozen level, as for the ECO.
GRADE_BUILD      ?= yes
GRADE_CHECKS_DIR ?= $(GRADE_DIR)/checks
GRADE_CHECK_ENV   = FLOW_DIR=$(GRADE_FLOW_DIR) FLOW_THREADS=4 FLOW_SDC=$(FLOW_SDC) \
                    BTR_LEVEL=btr_150 FLOW_KIT=$(GRADE_KIT)

FOOTPRINT_CHECK = python3 scripts/check_footprint.py
CELLS_CHECK     = python3 scripts/check_cells.py

grade_stage = $(if $(filter yes,$(GRADE_BUILD)),grade-$(1))

# $(1) target, $(2) files, $(3) grade target that writes them
define need_files
	@for file in $(2); do \
	    test -s $$file || { echo "$(1): $$file is missing (make $(3))"; exit 1; }; \
	done
endef

.PHONY: check-floorplan-150 check-floorplan-150-selftest report-growth-150 check-footprint-150 \
        check-cells-150 own-checks-150 check-footprint-fail check-cells-fail

# ------------------------------------------------------------------------------
# Floorplan, footprint and growth
# ------------------------------------------------------------------------------
check-floorplan-150: $(call grade_stage,place)
	$(call need_files,$@,$(GRADE_FLOW_DIR)/floorplan.def $(GRADE_FLOW_DIR)/place.def \
	    $(GRADE_FLOW_DIR)/scan_chains.tsv $(GRADE_KIT)/dont_use.txt,grade-place)
	$(GRADE_CHECK_ENV) CHECK_DEF=$(GRADE_FLOW_DIR)/floorplan.def CHECK_STAGE=floorplan \
	    $(OPENROAD) scripts/check_floorplan.tcl
	$(GRADE_CHECK_ENV) CHECK_DEF=$(GRADE_FLOW_DIR)/place.def CHECK_STAGE=place \
	    CHECK_CHAINS=$(GRADE_FLOW_DIR)/scan_chains.tsv $(OPENROAD) scripts/check_floorplan.tcl
	$(FOOTPRINT_CHECK) $(GRADE_FLOW_DIR)/floorplan.def
	$(FOOTPRINT_CHECK) $(GRADE_FLOW_DIR)/place.def
	$(growth_report)

# The check must still reject the grade's placed layout with its four
# planted faults.
check-floorplan-150-selftest: $(call grade_stage,place)
	$(call need_files,$@,$(GRADE_FLOW_DIR)/place.def $(GRADE_FLOW_DIR)/scan_chains.tsv,grade-place)
	@mkdir -p $(GRADE_CHECKS_DIR)
	@$(GRADE_CHECK_ENV) CHECK_DEF=$(GRADE_FLOW_DIR)/place.def CHECK_STAGE=place \
	    CHECK_CHAINS=$(GRADE_FLOW_DIR)/scan_chains.tsv CHECK_BREAK=1 $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(GRADE_CHECKS_DIR)/check_selftest.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|check_floorplan)' $(GRADE_CHECKS_DIR)/check_selftest.log; \
	    if [ $$status -eq 0 ]; then echo "check_floorplan: passed a broken layout"; exit 1; fi; \
	    for fault in 'keep-out holds' 'is R0, the south strip' 'chn_valid on the east' 'supply pins'; do \
	        grep -q "FAIL.*$$fault" $(GRADE_CHECKS_DIR)/check_selftest.log \
	            || { echo "check_floorplan: missed the planted fault '$$fault'"; exit 1; }; \
	    done; \
	    echo "check_floorplan: broken layout rejected with every planted fault"

# Cell area by unit of the grade's netlist against the frozen one, with the
# start utilization of both floorplans
GROWTH_NETLIST   ?= $(GRADE_SYNTH_DIR)/synth.v
GROWTH_AGAINST   ?= $(SYNTH_DIR)/synth.v
GROWTH_FLOORPLAN ?= $(GRADE_FLOW_DIR)/reports/floorplan.txt
GROWTH_RELEASED  ?= $(FLOW_DIR)/reports/floorplan.txt

define growth_report
	@test "$$(realpath -m $(GROWTH_NETLIST))" != "$$(realpath -m $(GROWTH_AGAINST))" \
	    || { echo "growth: $(GROWTH_NETLIST) is compared with itself"; exit 1; }
	@mkdir -p $(GRADE_CHECKS_DIR)
	@python3 scripts/cell_count.py $(GROWTH_NETLIST) --against $(GROWTH_AGAINST) \
	    $(addprefix --lib ,$(SYNTH_STDCELL_LIB) $(SYNTH_MACRO_LIBS)) \
	    --floorplan $(GROWTH_FLOORPLAN) --against-floorplan $(GROWTH_RELEASED) > $(GRADE_CHECKS_DIR)/growth.txt \
	    || { rm -f $(GRADE_CHECKS_DIR)/growth.txt; echo "growth: no report written"; exit 1; }
	@cat $(GRADE_CHECKS_DIR)/growth.txt
endef

report-growth-150: $(call grade_stage,floorplan)
	$(growth_report)

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------
FOOTPRINT_DEF ?= $(GRADE_FLOW_DIR)/final.def
CELLS_DEF     ?= $(GRADE_FLOW_DIR)/final.def

check-footprint-150: $(call grade_stage,final)
	$(FOOTPRINT_CHECK) $(FOOTPRINT_DEF)

check-cells-150: $(call grade_stage,final)
	$(CELLS_CHECK) $(CELLS_DEF) --cells $(GRADE_KIT)/cells.txt

# The own checks of scripts/checks.mk on the grade's final database and the
# parasitics of its sign-off. The SDC takes the 6.666 ns period from
# BTR_LEVEL in the environment of every timing run. Every step runs, and any
# failure fails the target.
GRADE_CLOCK_SPEF ?= slow=$(GRADE_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
                    typ=$(GRADE_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
                    fast=$(GRADE_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

GRADE_OWN_VARS = SCAN_NETLIST=$(GRADE_FLOW_DIR)/btr.v SCAN_CHAINS=$(GRADE_FLOW_DIR)/scan_chains.tsv \
                 XPROP_NETLIST=$(GRADE_FLOW_DIR)/btr.v HOLD_DEF=$(GRADE_FLOW_DIR)/final.def \
                 CLOCK_DB=$(GRADE_FLOW_DIR)/final.odb CLOCK_SPEF='$(GRADE_CLOCK_SPEF)' \
                 PATHS_NETLIST=$(GRADE_FLOW_DIR)/btr.v PATHS_SIGNOFF=$(GRADE_SIGNOFF_OUT) \
                 PATHS_SDC=constraints/btr_func.sdc CHECKS_DIR=$(GRADE_CHECKS_DIR) CLOCK_ARGS='--advance 1.50'

own-checks-150: $(call grade_stage,final)
	$(call need_files,$@,$(GRADE_FLOW_DIR)/final.def $(GRADE_FLOW_DIR)/final.odb $(GRADE_FLOW_DIR)/btr.v \
	    $(GRADE_FLOW_DIR)/scan_chains.tsv $(GRADE_KIT)/cells.txt,grade-final)
	@status=0; \
	for step in check-scan check-xprop check-hold check-clocks check-paths; do \
	    echo "==== $$step"; \
	    BTR_LEVEL=btr_150 $(MAKE) --no-print-directory $$step BTR_LEVEL=btr_150 $(GRADE_OWN_VARS) \
	        || { status=1; echo "own-checks-150: FAIL: $$step"; }; \
	done; \
	echo "==== footprint"; \
	$(FOOTPRINT_CHECK) $(GRADE_FLOW_DIR)/final.def || { status=1; echo "own-checks-150: FAIL: footprint"; }; \
	echo "==== banned cells"; \
	$(CELLS_CHECK) $(GRADE_FLOW_DIR)/final.def --cells $(GRADE_KIT)/cells.txt \
	    || { status=1; echo "own-checks-150: FAIL: banned cells"; }; \
	test $$status -eq 0 && echo "own-checks-150: every check passed"; \
	exit $$status

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# $(1) name, $(2) command, $(3) messages that must all appear, quoted
define expect_faults
	@mkdir -p $(CHECKS_DIR)/cases
	@$(2) > $(CHECKS_DIR)/cases/$(1).log 2>&1; status=$$?; \
	    grep 'FAIL' $(CHECKS_DIR)/cases/$(1).log; \
	    if [ $$status -eq 0 ]; then echo "$(1): passed a bad input"; exit 1; fi; \
	    for fault in $(3); do \
	        grep -q -- "FAIL: $$fault" $(CHECKS_DIR)/cases/$(1).log \
	            || { echo "$(1): missed the planted fault '$$fault'"; exit 1; }; \
	    done; \
	    echo "$(1): bad input rejected with every planted fault"
endef

# The footprint check must reject a layout with a pin moved, the keep-out's
# placement blockage narrowed and its Metal3 blockage cut back to the core,
# a south-strip SRAM turned and VSS left out. The same layout without its
# BLOCKAGES section must fail as unread.
check-footprint-fail:
	$(call expect_faults,check_footprint,$(FOOTPRINT_CHECK) tests/cases/footprint_moved_pin.def,\
	    'pin chn_valid at Metal3 .0.000 299.900 0.720 300.100.. released at Metal3 .0.000 269.120 0.720 269.320.' \
	    'keep-out: no placement blockage at' 'keep-out: no Metal3 blockage at' \
	    'macro buffer3 .* N. released at .* FS' 'supply pin VSS missing')
	@awk '/^BLOCKAGES/ { skip = 1 } !skip { print } /^END BLOCKAGES/ { skip = 0 }' \
	    tests/cases/footprint_moved_pin.def > $(CHECKS_DIR)/cases/footprint_no_blockages.def
	$(call expect_fail,check_footprint_section,$(FOOTPRINT_CHECK) $(CHECKS_DIR)/cases/footprint_no_blockages.def,\
	    has no BLOCKAGES section)

# The banned-cell check must name both banned cells of its bad input. The
# kit is derived afresh beside the cases, so the grade's own stays untouched.
check-cells-fail:
	@mkdir -p $(CHECKS_DIR)/cases/kit
	@python3 flow/eco_kit.py $(CHECKS_DIR)/cases/kit > $(CHECKS_DIR)/cases/kit.log 2>&1 \
	    || { cat $(CHECKS_DIR)/cases/kit.log; exit 1; }
	$(call expect_faults,check_cells,$(CELLS_CHECK) tests/cases/grade_banned_cell.def \
	    --cells $(CHECKS_DIR)/cases/kit/cells.txt,\
	    'banned cell sg13g2_mux4_1 in the layout' 'banned cell sg13g2_dlygate4sd3_1 in the layout')
