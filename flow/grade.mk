# ==============================================================================
# grade.mk : the 150 MHz speed grade btr_150 (make include)
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The grade is the frozen RTL built on the updated kit from synthesis on, in
# the released outline with the released pins. It needs no RTL change: each
# path class of the plan closed at 6.666 ns in synthesis and layout.
GRADE_DIR          ?= build/btr_150
GRADE_KIT          := $(GRADE_DIR)/kit
GRADE_SYNTH_DIR    := $(GRADE_DIR)/syn
GRADE_FLOW_DIR     := $(GRADE_DIR)/flow
GRADE_SIGNOFF_OUT  ?= $(GRADE_DIR)/signoff
GRADE_SIGNOFF_ARGS ?=

# Synthesis aims well under the period, as the frozen design aims at 6.5 ns
# for 8.70 ns, because the mapper's estimate misses the adders' wires.
GRADE_SYNTH_PERIOD ?= 5.0

GRADE_DONT_USE = $(shell sed -n '/^[a-z]/p' $(GRADE_KIT)/dont_use.txt 2>/dev/null)
GRADE_VARS     = FLOW_DIR=$(GRADE_FLOW_DIR) SYNTH_DIR=$(GRADE_SYNTH_DIR) BTR_LEVEL=btr_150 FLOW_KIT=$(GRADE_KIT) \
                 SYNTH_TARGET_PERIOD=$(GRADE_SYNTH_PERIOD) SYNTH_DONT_USE='$(GRADE_DONT_USE)' \
                 CHECKS_DIR=$(GRADE_DIR)/checks

.PHONY: grade-kit grade-synth grade-floorplan grade-place grade-cts grade-route grade-final

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------
# Derived from the installed kit on every call, as for the ECO.
grade-kit:
	@mkdir -p $(GRADE_KIT)
	@python3 flow/eco_kit.py $(GRADE_KIT) > $(GRADE_DIR)/kit.log 2>&1 \
	    || { cat $(GRADE_DIR)/kit.log; exit 1; }

# ------------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------------
grade-synth: grade-kit
	@test -n "$(GRADE_DONT_USE)" || { echo "grade-synth: $(GRADE_KIT)/dont_use.txt lists no cell"; exit 1; }
	@$(MAKE) --no-print-directory synth $(GRADE_VARS)

grade-floorplan grade-place grade-cts grade-route grade-final: grade-kit
	@test -n "$(GRADE_DONT_USE)" || { echo "$@: $(GRADE_KIT)/dont_use.txt lists no cell"; exit 1; }
	@$(MAKE) --no-print-directory $(patsubst grade-%,%,$@) $(GRADE_VARS)

# The placed netlist against the RTL
.PHONY: grade-equivalence
grade-equivalence: grade-place
	@$(MAKE) --no-print-directory equivalence NETLIST=$(GRADE_FLOW_DIR)/place.v $(GRADE_VARS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Written as the ECO's are, with the updated kit's rules at each corner,
# which carry the corner spread themselves.
GRADE_HANDOFF_DIR   ?= $(GRADE_DIR)/handoff
GRADE_HANDOFF_WORK  ?= $(GRADE_HANDOFF_DIR)_work
GRADE_VIEWS_DIR     ?= views/btr_150
GRADE_HANDOFF_RULES ?= slow_1p08V_125C=$(GRADE_KIT)/rcx_max.rules typ_1p20V_25C=$(GRADE_KIT)/rcx_nom.rules \
                       fast_1p32V_m40C=$(GRADE_KIT)/rcx_min.rules
GRADE_HANDOFF_CAP_SCALES ?= slow_1p08V_125C=1.00 typ_1p20V_25C=1.00 fast_1p32V_m40C=1.00

.PHONY: grade-handoff-views grade-handoff grade-views

grade-handoff-views: export BTR_LEVEL = btr_150
grade-handoff-views: export FLOW_KIT = $(GRADE_KIT)
grade-handoff-views: grade-final
	$(call handoff_views,$(GRADE_FLOW_DIR)/final.odb,$(GRADE_HANDOFF_DIR),$(GRADE_HANDOFF_WORK),$(GRADE_HANDOFF_RULES),make grade-handoff,$(GRADE_HANDOFF_CAP_SCALES))

grade-handoff: grade-handoff-views
	cp $(GRADE_FLOW_DIR)/btr.gds $(GRADE_FLOW_DIR)/btr.v $(GRADE_FLOW_DIR)/scan_chains.tsv $(GRADE_HANDOFF_DIR)/
	python3 flow/handoff.py parasitics --layout $(GRADE_FLOW_DIR)/final.def --signoff-dir $(GRADE_SIGNOFF_OUT) \
	    --own-dir $(GRADE_HANDOFF_WORK) --require-signoff --out $(GRADE_HANDOFF_DIR)
	python3 flow/handoff.py manifest --database $(GRADE_FLOW_DIR) --generator grade-handoff --out $(GRADE_HANDOFF_DIR)

# Commit-ready copies of the views that sign-off holds to the rebuilt ones
grade-views: grade-handoff-views
	@for file in $$(cd $(GRADE_HANDOFF_DIR) && ls btr.lef lib/*.lib); do \
	    mkdir -p $$(dirname $(GRADE_VIEWS_DIR)/$$file); \
	    cp $(GRADE_HANDOFF_DIR)/$$file $(GRADE_VIEWS_DIR)/$$file; \
	done
	@echo "grade-views: copied into $(GRADE_VIEWS_DIR)"

# The grade's views read as the chip reads them
.PHONY: check-handoff-150
check-handoff-150:
	$(HANDOFF_PYTHON) scripts/check_handoff.py --layer-map $(HANDOFF_LAYER_MAP) --sta '$(HANDOFF_STA)' \
	    --tolerance-ps $(HANDOFF_TOLERANCE_PS) --views $(GRADE_HANDOFF_DIR) --signoff-dir $(GRADE_SIGNOFF_OUT) \
	    --work $(GRADE_DIR)/checks/handoff --report $(GRADE_DIR)/checks/handoff/report.txt

# The grade's own checks
include scripts/grade_checks.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The released level's final layout, rebuilt by the same make, is the
# footprint that the grade's [frozen] table holds it to.
.PHONY: signoff-150
signoff-150: grade-handoff-views final ingest-bench
	@status=0; \
	signoff run signoff/btr_150.toml -j $(SIGNOFF_CORES) --out $(GRADE_SIGNOFF_OUT) \
	    -D syn=$(GRADE_SYNTH_DIR) -D flow=$(GRADE_FLOW_DIR) -D kit=$(GRADE_KIT) -D handoff=$(GRADE_HANDOFF_DIR) \
	    -D release=$(FLOW_DIR) $(GRADE_SIGNOFF_ARGS) || status=1; \
	for step in check-floorplan-150 check-floorplan-150-selftest check-footprint-fail check-cells-fail own-checks-150 \
	            grade-handoff check-handoff-150; do \
	    $(MAKE) --no-print-directory $$step || { status=1; echo "signoff-150: FAIL: $$step"; }; \
	done; \
	exit $$status
