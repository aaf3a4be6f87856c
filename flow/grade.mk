# ==============================================================================
# grade.mk : the 150 MHz speed grade btr_150 (make include)
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The grade is the frozen RTL with the patch of grade/ applied to a copy,
# built on the updated kit from synthesis on, in the released outline.
GRADE_DIR          ?= build/btr_150
GRADE_PATCH        ?= grade/rtl.patch
GRADE_RTL_DIR      := $(GRADE_DIR)/rtl
GRADE_KIT          := $(GRADE_DIR)/kit
GRADE_SYNTH_DIR    := $(GRADE_DIR)/syn
GRADE_FLOW_DIR     := $(GRADE_DIR)/flow
GRADE_SIGNOFF_OUT  ?= $(GRADE_DIR)/signoff
GRADE_SIGNOFF_ARGS ?=
GRADE_RTL_FILES    := $(addprefix $(GRADE_RTL_DIR)/,$(notdir $(RTL_FILES)))

# Synthesis aims well under the 6.666 ns period, as the frozen design aims
# at 6.5 ns for 8.70 ns: the mapper's estimate misses the adders' wires.
GRADE_SYNTH_PERIOD ?= 5.0

GRADE_VARS = FLOW_DIR=$(GRADE_FLOW_DIR) SYNTH_DIR=$(GRADE_SYNTH_DIR) RTL_FILES='$(GRADE_RTL_FILES)' \
             BTR_LEVEL=btr_150 FLOW_KIT=$(GRADE_KIT) SYNTH_TARGET_PERIOD=$(GRADE_SYNTH_PERIOD) \
             SYNTH_DONT_USE='$(GRADE_DONT_USE)' CHECKS_DIR=$(GRADE_DIR)/checks

GRADE_DONT_USE = $(shell grep -v '^\#' $(GRADE_KIT)/dont_use.txt 2>/dev/null)

.PHONY: grade-rtl grade-kit grade-synth grade-floorplan grade-place grade-cts grade-route grade-final

# ------------------------------------------------------------------------------
# Patched RTL and updated kit
# ------------------------------------------------------------------------------
# The copy is written afresh on every call. Synthesis and the flow go by
# content, so an unchanged copy starts nothing again.
grade-rtl:
	@test -s $(GRADE_PATCH) || { echo "grade-rtl: $(GRADE_PATCH) is missing"; exit 1; }
	@rm -rf $(GRADE_RTL_DIR) && mkdir -p $(GRADE_RTL_DIR)
	@cp $(RTL_FILES) $(GRADE_RTL_DIR)/
	@patch -s -p1 -d $(GRADE_DIR) < $(GRADE_PATCH) \
	    || { echo "grade-rtl: $(GRADE_PATCH) does not apply to the frozen RTL"; exit 1; }
	@echo "grade-rtl: $(GRADE_PATCH) applied to a copy in $(GRADE_RTL_DIR)"

grade-kit:
	@mkdir -p $(GRADE_KIT)
	@python3 flow/eco_kit.py $(GRADE_KIT) > $(GRADE_DIR)/kit.log 2>&1 \
	    || { cat $(GRADE_DIR)/kit.log; exit 1; }

# ------------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------------
grade-synth: grade-rtl grade-kit
	@$(MAKE) --no-print-directory synth $(GRADE_VARS)

grade-floorplan grade-place grade-cts grade-route grade-final: grade-rtl grade-kit
	@$(MAKE) --no-print-directory $(patsubst grade-%,%,$@) $(GRADE_VARS)
