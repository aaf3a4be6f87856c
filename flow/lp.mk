# ==============================================================================
# lp.mk : the power derivative btr_lp (make include)
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The derivative is the frozen RTL with the patches of eco/btr_lp, built on
# the updated kit from synthesis on, in the released outline with the
# released pins, at 8.70 ns.
LP_DIR          ?= build/btr_lp
LP_RTL_DIR      := $(LP_DIR)/rtl
LP_PATCHES      := $(sort $(wildcard eco/btr_lp/*.patch))
LP_RTL_FILES     = $(addprefix $(LP_RTL_DIR)/,$(notdir $(RTL_FILES)))
LP_KIT          := $(LP_DIR)/kit
LP_SYNTH_DIR    ?= $(LP_DIR)/syn
LP_FLOW_DIR     ?= $(LP_DIR)/flow
LP_SIGNOFF_OUT  ?= $(LP_DIR)/signoff
LP_SIGNOFF_ARGS ?=

# Synthesis aims at 7.0 ns. Its layout estimate then puts the longest path
# at 7.3 ns, which leaves about 1.15 ns at 8.70 ns after the 0.26 ns
# uncertainty, where the released aim of 6.5 ns left 1.4 ns and btr_eco
# signed off with 1.56 ns. Aims of 7.5 and 8.0 ns gave the same cell area
# within 0.1 % and would leave 0.6 and 0.1 ns, so the tighter aim costs no
# power.
LP_SYNTH_PERIOD ?= 7.0

LP_DONT_USE = $(shell sed -n '/^[a-z]/p' $(LP_KIT)/dont_use.txt 2>/dev/null)
LP_VARS     = FLOW_DIR=$(LP_FLOW_DIR) SYNTH_DIR=$(LP_SYNTH_DIR) BTR_LEVEL=btr_lp FLOW_KIT=$(LP_KIT) \
              RTL_FILES='$(LP_RTL_FILES)' SYNTH_TARGET_PERIOD=$(LP_SYNTH_PERIOD) SYNTH_DONT_USE='$(LP_DONT_USE)' \
              CHECKS_DIR=$(LP_DIR)/checks

.PHONY: lp-rtl lp-kit lp-synth lp-floorplan lp-place lp-cts lp-route lp-final lp-equivalence lp-equivalence-final

# ------------------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------------------
# The frozen RTL stays as released. Its copy in LP_RTL_DIR takes every patch
# of eco/btr_lp, one a unit, with no fuzz; a file is rewritten only when its
# content changes. Each call patches in a folder of its own and moves a
# changed file into place whole, so calls on one copy may overlap, as
# CI's lanes can make them.
lp-rtl:
	@test -n "$(LP_PATCHES)" || { echo "lp-rtl: no patch in eco/btr_lp"; exit 1; }
	@mkdir -p $(LP_RTL_DIR) && tmp=$$(mktemp -d $(LP_RTL_DIR).new.XXXXXX) || exit 1; \
	trap 'rm -rf $$tmp' EXIT; \
	cp $(RTL_FILES) $$tmp/ || exit 1; \
	for patch in $(LP_PATCHES); do \
	    patch -s -p2 --fuzz=0 --no-backup-if-mismatch -d $$tmp < $$patch \
	        || { echo "lp-rtl: $$patch does not apply"; exit 1; }; \
	done; \
	for file in $(notdir $(RTL_FILES)); do \
	    cmp -s $$tmp/$$file $(LP_RTL_DIR)/$$file || mv $$tmp/$$file $(LP_RTL_DIR)/$$file || exit 1; \
	done
	@echo "lp-rtl: $(words $(LP_PATCHES)) patches applied in $(LP_RTL_DIR)"

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------
lp-kit:
	@mkdir -p $(LP_KIT)
	@python3 flow/eco_kit.py $(LP_KIT) > $(LP_DIR)/kit.log 2>&1 \
	    || { cat $(LP_DIR)/kit.log; exit 1; }

# ------------------------------------------------------------------------------
# Synthesis and layout
# ------------------------------------------------------------------------------
# Every clock gate is an instance of btr_clock_gate, which synthesis keeps
# under its RTL name. Each instance name of the patched RTL must name a
# gate cell of the netlist, and every gate cell must be one that synthesis
# kept.
lp-synth: lp-rtl lp-kit
	@test -n "$(LP_DONT_USE)" || { echo "lp-synth: $(LP_KIT)/dont_use.txt lists no cell"; exit 1; }
	@$(MAKE) --no-print-directory synth $(LP_VARS)
	@names=$$(sed -n 's/^ *btr_clock_gate *\(#(.*) *\)\{0,1\}\([A-Za-z_][A-Za-z0-9_]*\) *(.*/\2/p' $(LP_RTL_FILES) | sort -u); \
	kept=$$(sed -n 's/^clock gates kept: //p' $(LP_SYNTH_DIR)/synth.log); \
	cells=$$(grep -c '^ *sg13g2_slgcp_1 ' $(LP_SYNTH_DIR)/synth.v); \
	echo "lp-synth: $$cells clock gates in the netlist, $${kept:-none} kept by synthesis"; \
	test -n "$$names" || { echo "lp-synth: FAIL: no btr_clock_gate instance in the patched RTL"; exit 1; }; \
	test "$$cells" = "$$kept" || { echo "lp-synth: FAIL: $$cells gate cells against $${kept:-no} kept gates"; exit 1; }; \
	for name in $$names; do \
	    grep -q "^ *sg13g2_slgcp_1 .*[.]$$name[.]u_cell " $(LP_SYNTH_DIR)/synth.v \
	        || { echo "lp-synth: FAIL: clock gate $$name of the RTL is not in the netlist"; exit 1; }; \
	done

lp-floorplan lp-place lp-cts lp-route lp-final: lp-synth
	@test -n "$(LP_DONT_USE)" || { echo "$@: $(LP_KIT)/dont_use.txt lists no cell"; exit 1; }
	@$(MAKE) --no-print-directory $(patsubst lp-%,%,$@) $(LP_VARS)

# The placed netlist against the patched RTL
lp-equivalence: lp-place
	@$(MAKE) --no-print-directory equivalence NETLIST=$(LP_FLOW_DIR)/place.v $(LP_VARS)

# The final netlist, decap cells taken off, against the patched RTL
lp-equivalence-final: lp-final
	@$(MAKE) --no-print-directory equivalence NETLIST=$(LP_FLOW_DIR)/btr.v $(LP_VARS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Written as the grade's are, with the updated kit's rules at each corner.
LP_HANDOFF_DIR   ?= $(LP_DIR)/handoff
LP_HANDOFF_WORK  ?= $(LP_HANDOFF_DIR)_work
LP_VIEWS_DIR     ?= views/btr_lp
LP_HANDOFF_RULES ?= slow_1p08V_125C=$(LP_KIT)/rcx_max.rules typ_1p20V_25C=$(LP_KIT)/rcx_nom.rules \
                    fast_1p32V_m40C=$(LP_KIT)/rcx_min.rules
LP_HANDOFF_CAP_SCALES ?= slow_1p08V_125C=1.00 typ_1p20V_25C=1.00 fast_1p32V_m40C=1.00

.PHONY: lp-handoff-views lp-handoff lp-views check-handoff-lp

lp-handoff-views: export BTR_LEVEL = btr_lp
lp-handoff-views: export FLOW_KIT = $(LP_KIT)
lp-handoff-views: lp-final
	$(call handoff_views,$(LP_FLOW_DIR)/final.odb,$(LP_HANDOFF_DIR),$(LP_HANDOFF_WORK),$(LP_HANDOFF_RULES),make lp-handoff,$(LP_HANDOFF_CAP_SCALES))

lp-handoff: lp-handoff-views
	cp $(LP_FLOW_DIR)/btr.gds $(LP_FLOW_DIR)/btr.v $(LP_FLOW_DIR)/scan_chains.tsv $(LP_HANDOFF_DIR)/
	python3 flow/handoff.py parasitics --layout $(LP_FLOW_DIR)/final.def --signoff-dir $(LP_SIGNOFF_OUT) \
	    --own-dir $(LP_HANDOFF_WORK) --require-signoff --out $(LP_HANDOFF_DIR)
	python3 flow/handoff.py manifest --database $(LP_FLOW_DIR) --generator lp-handoff --out $(LP_HANDOFF_DIR)

# Commit-ready copies of the views that sign-off holds to the rebuilt ones
lp-views: lp-handoff-views
	@for file in $$(cd $(LP_HANDOFF_DIR) && ls btr.lef lib/*.lib); do \
	    mkdir -p $$(dirname $(LP_VIEWS_DIR)/$$file); \
	    cp $(LP_HANDOFF_DIR)/$$file $(LP_VIEWS_DIR)/$$file; \
	done
	@echo "lp-views: copied into $(LP_VIEWS_DIR)"

# The derivative's views read as the chip reads them
check-handoff-lp:
	$(HANDOFF_PYTHON) scripts/check_handoff.py --layer-map $(HANDOFF_LAYER_MAP) --sta '$(HANDOFF_STA)' \
	    --tolerance-ps $(HANDOFF_TOLERANCE_PS) --views $(LP_HANDOFF_DIR) --signoff-dir $(LP_SIGNOFF_OUT) \
	    --work $(LP_DIR)/checks/handoff --report $(LP_DIR)/checks/handoff/report.txt

# The derivative's own checks
include scripts/lp_checks.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The released level's final layout, rebuilt by the same make, is the
# footprint that the derivative's [frozen] table holds it to.
.PHONY: signoff-lp
signoff-lp: lp-handoff-views final ingest-bench
	@status=0; \
	signoff run signoff/btr_lp.toml -j $(SIGNOFF_CORES) --out $(LP_SIGNOFF_OUT) \
	    -D syn=$(LP_SYNTH_DIR) -D flow=$(LP_FLOW_DIR) -D kit=$(LP_KIT) -D handoff=$(LP_HANDOFF_DIR) \
	    -D release=$(FLOW_DIR) $(LP_SIGNOFF_ARGS) || status=1; \
	for step in check-floorplan-lp check-floorplan-lp-selftest check-footprint-fail check-cells-fail \
	            check-clocks-lp-fail check-paths-lp-fail own-checks-lp lp-equivalence lp-equivalence-final \
	            lp-handoff check-handoff-lp check-sram-enables-lp check-sram-enables-lp-fail \
	            check-mutant-proofs-lp check-mutant-proofs-lp-fail; do \
	    $(MAKE) --no-print-directory $$step CHECKS_DIR=$(LP_CHECKS_DIR) || { status=1; echo "signoff-lp: FAIL: $$step"; }; \
	done; \
	exit $$status
