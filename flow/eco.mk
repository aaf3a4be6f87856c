# ==============================================================================
# eco.mk : kit-update ECO on the frozen database (make include)
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# FLOW_DIR holds the frozen database, which the main flow rebuilds.
ECO_DIR           ?= build/eco
ECO_KIT           := $(ECO_DIR)/kit
ECO_SIGNOFF_OUT   ?= $(ECO_DIR)/signoff
ECO_SIGNOFF_ARGS  ?=
ECO_SIGNOFF_CORES ?= $(or $(SIGNOFF_CORES),4)
ECO_LIMIT_PCT     ?= 12.0

ECO_KIT_FILES  = $(addprefix $(ECO_KIT)/,cells.txt dont_use.txt setRC.tcl rcx_max.rules rcx_nom.rules rcx_min.rules)
ECO_ENV        = FLOW_DIR=$(ECO_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=$(FLOW_SDC) ECO_KIT=$(ECO_KIT)
ECO_INPUTS     = $(SETUP_TCL) flow/eco.tcl $(ECO_KIT_FILES) $(FLOW_DIR)/final.odb $(SDC_FILES)
ECO_GDS_INPUTS = flow/gds.py $(ECO_DIR)/eco.def

ECO_CHECK = python3 scripts/eco_changes.py --limit $(ECO_LIMIT_PCT)

.PHONY: eco eco-kit signoff-eco check-eco check-eco-cases

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------
# Derived from the installed kit on every call; it takes a second.
eco-kit:
	@mkdir -p $(ECO_KIT)
	@python3 flow/eco_kit.py $(ECO_KIT) > $(ECO_DIR)/eco_kit.log 2>&1 \
	    || { cat $(ECO_DIR)/eco_kit.log; exit 1; }

# ------------------------------------------------------------------------------
# ECO database
# ------------------------------------------------------------------------------
# Kept while the sum of the frozen database, the derived kit and the
# scripts is unchanged, as the main flow's stages are.
eco: final eco-kit
	@test -n "$(ROUTER)" || { echo "eco: ROUTER is not set (tools/tools.mk)"; exit 1; }
	@sum=$$( { sha256sum $(ECO_INPUTS); echo "$(ROUTER) $(ECO_ENV)"; } | sha256sum | cut -c1-64 ); \
	if [ -s $(ECO_DIR)/eco.odb ] && [ "$$sum" = "$$(cat $(ECO_DIR)/eco.sum 2>/dev/null)" ]; then \
	    echo "eco: inputs unchanged, $(ECO_DIR)/eco.odb kept"; \
	else \
	    rm -f $(ECO_DIR)/eco.sum $(ECO_DIR)/eco.odb; \
	    cp $(FLOW_DIR)/final.odb $(ECO_DIR)/start.odb; \
	    echo "eco: running on $(FLOW_DIR)/final.odb, log in $(ECO_DIR)/eco.log"; \
	    $(ECO_ENV) $(ROUTER) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	        || { tail -30 $(ECO_DIR)/eco.log; echo "eco: failed"; exit 1; }; \
	    if awk '/^constraints: begin/,/^constraints: end/' $(ECO_DIR)/eco.log | grep '\[WARNING STA-'; then \
	        echo "eco: the SDC names objects that do not exist"; exit 1; \
	    fi; \
	    test -s $(ECO_DIR)/eco.odb || { echo "eco: no database written"; exit 1; }; \
	    echo "$$sum" > $(ECO_DIR)/eco.sum; \
	fi
	@grep '^eco: ' $(ECO_DIR)/eco.log
	@sum=$$(sha256sum $(ECO_GDS_INPUTS) | sha256sum | cut -c1-64); \
	if [ -s $(ECO_DIR)/btr.gds ] && [ "$$sum" = "$$(cat $(ECO_DIR)/gds.sum 2>/dev/null)" ]; then \
	    echo "eco: GDS inputs unchanged, $(ECO_DIR)/btr.gds kept"; \
	else \
	    rm -f $(ECO_DIR)/gds.sum; \
	    echo "eco: merging the GDS, log in $(ECO_DIR)/gds.log"; \
	    $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/eco.def -rd gds_file=$(ECO_DIR)/btr.gds \
	        > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; echo "eco: GDS merge failed"; exit 1; }; \
	    echo "$$sum" > $(ECO_DIR)/gds.sum; \
	fi

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check-eco: eco
	$(ECO_CHECK) --frozen $(FLOW_DIR)/final.def --eco $(ECO_DIR)/eco.def \
	    --cells $(ECO_KIT)/cells.txt --list $(ECO_DIR)/eco_changes.txt

# The check must reject the hand-written ECO of tests/cases, which keeps a
# banned cell, moves a macro and a pin and changes too many instances, and
# a change list that leaves out a move and a resize that the layouts show.
check-eco-cases: eco-kit
	@mkdir -p $(ECO_DIR)/cases
	@$(ECO_CHECK) --frozen tests/cases/eco_frozen.def --eco tests/cases/eco_broken.def \
	    --cells $(ECO_KIT)/cells.txt > $(ECO_DIR)/cases/eco_changes.log 2>&1; status=$$?; \
	    grep 'FAIL' $(ECO_DIR)/cases/eco_changes.log; \
	    if [ $$status -eq 0 ]; then echo "eco_changes: passed a bad input"; exit 1; fi; \
	    for fault in 'banned cell sg13g2_buf_1' 'macro u_coef.u_macro moved' \
	                 'pin chn_valid changed' 'instances changed, .* over'; do \
	        grep -q -- "FAIL: .*$$fault" $(ECO_DIR)/cases/eco_changes.log \
	            || { echo "eco_changes: missed the planted fault '$$fault'"; exit 1; }; \
	    done; \
	    echo "eco_changes: bad input rejected with every planted fault"
	@$(ECO_CHECK) --frozen tests/cases/eco_frozen.def --eco $(ECO_DIR)/cases/missing.def \
	    --cells $(ECO_KIT)/cells.txt > $(ECO_DIR)/cases/eco_missing.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] || ! grep -q 'FAIL: DEF .* is missing' $(ECO_DIR)/cases/eco_missing.log; then \
	        echo "eco_changes: a missing input did not fail"; exit 1; \
	    fi; \
	    echo "eco_changes: missing input rejected"
	@$(ECO_CHECK) --frozen tests/cases/eco_frozen.def --eco tests/cases/eco_moved.def \
	    --cells $(ECO_KIT)/cells.txt --list tests/cases/eco_moved_changes.txt \
	    > $(ECO_DIR)/cases/eco_moved.log 2>&1; status=$$?; \
	    grep 'FAIL' $(ECO_DIR)/cases/eco_moved.log; \
	    if [ $$status -eq 0 ]; then echo "eco_changes: passed a change list that lacks changes"; exit 1; fi; \
	    for fault in '_110_ moved in the layouts but not in the change list' \
	                 '_105_ resized in the layouts but not in the change list' \
	                 "summary disagrees .* resized 1 against 2, moved 1 against 2"; do \
	        grep -q -- "FAIL: .*$$fault" $(ECO_DIR)/cases/eco_moved.log \
	            || { echo "eco_changes: missed the planted fault '$$fault'"; exit 1; }; \
	    done; \
	    echo "eco_changes: change list without a move and a resize rejected"

# The project's own checks on the ECO database: scan shift, four-state
# reset of the netlist, hold-buffer share, clock advance, and the SRAM and
# reset-clear paths with the ECO's sign-off parasitics.
.PHONY: own-checks-eco
own-checks-eco: eco
	$(MAKE) --no-print-directory check-scan check-xprop check-hold check-clocks check-paths \
	    SCAN_NETLIST=$(ECO_DIR)/btr.v XPROP_NETLIST=$(ECO_DIR)/btr.v HOLD_DEF=$(ECO_DIR)/eco.def \
	    CLOCK_DB=$(ECO_DIR)/eco.odb \
	    CLOCK_SPEF='slow=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef typ=$(ECO_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef fast=$(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef' \
	    PATHS_NETLIST=$(ECO_DIR)/btr.v PATHS_SIGNOFF=$(ECO_SIGNOFF_OUT) \
	    CHECKS_DIR=$(ECO_DIR)/checks

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Sign-off and the own checks both run, and either failing fails the target.
signoff-eco: eco handoff-eco-views ingest-bench
	@status=0; \
	signoff run signoff/btr_eco.toml -j $(ECO_SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) \
	    -D syn=$(SYNTH_DIR) -D flow=$(FLOW_DIR) -D eco=$(ECO_DIR) -D kit=$(ECO_KIT) \
	    -D handoff=$(ECO_HANDOFF_DIR) $(ECO_SIGNOFF_ARGS) \
	    || status=1; \
	$(MAKE) --no-print-directory check-eco check-eco-cases || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views of the ECO database
# ------------------------------------------------------------------------------
# Written from the ECO database as the frozen ones are from theirs. The
# timing views are extracted with the updated rules that the ECO's sign-off
# reads at each corner, and the parasitics handed over are that sign-off's
# own extraction, so its run must have read this very layout.
ECO_HANDOFF_DIR   ?= $(ECO_DIR)/handoff
ECO_HANDOFF_WORK  ?= $(ECO_HANDOFF_DIR)_work
ECO_VIEWS_DIR     ?= views/btr_eco
ECO_VIEW_FILES    := $(VIEW_FILES) $(SHIFT_VIEWS) eco_changes.txt
ECO_HANDOFF_RULES ?= slow_1p08V_125C=$(ECO_KIT)/rcx_max.rules typ_1p20V_25C=$(ECO_KIT)/rcx_nom.rules \
                     fast_1p32V_m40C=$(ECO_KIT)/rcx_min.rules

# Rules given to sign-off carry the corner spread themselves.
ECO_HANDOFF_CAP_SCALES ?= slow_1p08V_125C=1.00 typ_1p20V_25C=1.00 fast_1p32V_m40C=1.00

.PHONY: handoff-eco handoff-eco-views
handoff-eco-views: eco
	$(call handoff_views,$(ECO_DIR)/eco.odb,$(ECO_HANDOFF_DIR),$(ECO_HANDOFF_WORK),$(ECO_HANDOFF_RULES),make handoff-eco,$(ECO_HANDOFF_CAP_SCALES))
	python3 flow/handoff.py changes --list $(ECO_DIR)/eco_changes.txt --generator 'make handoff-eco' \
	    --out $(ECO_HANDOFF_DIR)/eco_changes.txt

handoff-eco: handoff-eco-views
	cp $(ECO_DIR)/btr.gds $(ECO_DIR)/btr.v $(FLOW_DIR)/scan_chains.tsv $(ECO_HANDOFF_DIR)/
	python3 flow/handoff.py parasitics --layout $(ECO_DIR)/eco.def --signoff-dir $(ECO_SIGNOFF_OUT) \
	    --own-dir $(ECO_HANDOFF_WORK) --require-signoff --out $(ECO_HANDOFF_DIR)
	python3 flow/handoff.py manifest --database $(ECO_DIR) --generator handoff-eco --eco --modes $(HANDOFF_MODES) \
	    --out $(ECO_HANDOFF_DIR)
