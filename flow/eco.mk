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
# banned cell, moves a macro and a pin and changes too many instances.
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

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Sign-off and the own checks both run, and either failing fails the target.
signoff-eco: eco
	@status=0; \
	signoff run signoff/btr_eco.toml -j $(ECO_SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) \
	    -D syn=$(SYNTH_DIR) -D flow=$(FLOW_DIR) -D eco=$(ECO_DIR) -D kit=$(ECO_KIT) $(ECO_SIGNOFF_ARGS) \
	    || status=1; \
	$(MAKE) --no-print-directory check-eco check-eco-cases || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views of the ECO database
# ------------------------------------------------------------------------------
# The ECO keeps outline, pins and obstructions, so the abstract and the mode
# constraints are the frozen database's. Parasitics come from the ECO's
# sign-off extraction with the updated rules, and the timing views are
# written from them, one corner a session, on the ECO database.
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff
ECO_VIEW_DIR    := $(ECO_DIR)/view

.PHONY: handoff-eco
handoff-eco: eco handoff
	@python3 -c 'import json, hashlib, sys; \
	    inputs = json.load(open(sys.argv[1]))["inputs"]; \
	    current = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	    sys.exit(0 if inputs.get(sys.argv[2]) == current else "handoff-eco: the ECO sign-off read another layout than " + sys.argv[2])' \
	    $(ECO_SIGNOFF_OUT)/report.json $(ECO_DIR)/eco.def
	rm -rf $(ECO_HANDOFF_DIR) $(ECO_VIEW_DIR)
	mkdir -p $(ECO_HANDOFF_DIR)/spef $(ECO_HANDOFF_DIR)/sdc $(ECO_HANDOFF_DIR)/lib $(ECO_VIEW_DIR)
	cp $(ECO_DIR)/eco.odb $(ECO_VIEW_DIR)/final.odb
	cp $(ECO_DIR)/btr.gds $(ECO_DIR)/btr.v $(ECO_DIR)/eco_changes.txt $(ECO_HANDOFF_DIR)/
	cp $(FLOW_DIR)/scan_chains.tsv $(HANDOFF_DIR)/btr.lef $(ECO_HANDOFF_DIR)/
	cp $(HANDOFF_DIR)/sdc/*.sdc $(ECO_HANDOFF_DIR)/sdc/
	cp $(HANDOFF_DIR)/lib/btr_view.sdc $(ECO_HANDOFF_DIR)/lib/
	@for corner in $(HANDOFF_CORNERS); do \
	    cp $(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef $(ECO_HANDOFF_DIR)/spef/btr_$$corner.spef || exit 1; \
	    echo "handoff-eco: timing view at $$corner"; \
	    FLOW_DIR=$(ECO_VIEW_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=$(FLOW_SDC) HANDOFF_CORNER=$$corner \
	        HANDOFF_SPEF=$(ECO_HANDOFF_DIR)/spef/btr_$$corner.spef HANDOFF_VIEW_SDC=$(ECO_HANDOFF_DIR)/lib/btr_view.sdc \
	        HANDOFF_LIB=$(ECO_HANDOFF_DIR)/lib/btr_$$corner.lib \
	        $(ROUTER) flow/handoff_lib.tcl > $(ECO_VIEW_DIR)/handoff_lib_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_VIEW_DIR)/handoff_lib_$$corner.log; echo "handoff-eco: $$corner failed"; exit 1; }; \
	    test -s $(ECO_HANDOFF_DIR)/lib/btr_$$corner.lib || { echo "handoff-eco: no view at $$corner"; exit 1; }; \
	done
	@echo "sign-off's extraction of $(ECO_DIR)/eco.def with the updated rules" > $(ECO_HANDOFF_DIR)/spef/source.txt
	@cd $(ECO_HANDOFF_DIR) && find . -type f | sort > manifest.txt && cat manifest.txt
