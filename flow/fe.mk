# ==============================================================================
# fe.mk : functional ECO btr_fe on the btr_eco database (make include)
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The ECO is the frozen RTL with the patches of eco/btr_fe, taken into the
# routed database of btr_eco. Patches that name rtl/ change the RTL, those
# that name tb/ or tests/ the bench; both apply to copies. The bench then
# takes the ingest cases of tests/ingest.
FE_DIR          ?= build/btr_fe
FE_RTL_DIR      := $(FE_DIR)/rtl
FE_BENCH_DIR    := $(FE_DIR)/tb
FE_ALL_PATCHES  := $(sort $(wildcard eco/btr_fe/*.patch))
FE_PATCHES      := $(foreach patch,$(FE_ALL_PATCHES),$(if $(shell grep -l '^+++ b/rtl/' $(patch)),$(patch)))
FE_BENCH_PATCHES = $(filter-out $(FE_PATCHES),$(FE_ALL_PATCHES)) $(sort $(wildcard tests/ingest/*.patch))
FE_BENCH_FILES  := tb/btr_model.sv tb/btr_env.sv tb/btr_tb.sv tests/cases/btr_cases.svh
FE_RTL_FILES     = $(addprefix $(FE_RTL_DIR)/,$(notdir $(RTL_FILES)))
FE_KIT          := $(FE_DIR)/kit
FE_SYNTH_DIR    ?= $(FE_DIR)/syn
FE_ECO_DIR      ?= $(FE_DIR)/eco
FE_SIGNOFF_OUT  ?= $(FE_DIR)/signoff
FE_SIGNOFF_ARGS ?=
FE_CHECKS_DIR   ?= $(FE_DIR)/checks

FE_DONT_USE = $(shell sed -n '/^[a-z]/p' $(FE_KIT)/dont_use.txt 2>/dev/null)
# The change takes btr_eco's constraints, whose level values it shares.
FE_VARS     = SYNTH_DIR=$(FE_SYNTH_DIR) BTR_LEVEL=btr_eco RTL_FILES='$(FE_RTL_FILES)' \
              SYNTH_DONT_USE='$(FE_DONT_USE)' CHECKS_DIR=$(FE_CHECKS_DIR)

.PHONY: fe-rtl fe-bench fe-kit fe-synth fe-equivalence-synth

# ------------------------------------------------------------------------------
# Patched RTL and bench
# ------------------------------------------------------------------------------
# The frozen RTL and the locked bench stay as released. A bench patch
# applies to the copy of the one file it names, since the bench files lie in
# two folders. A copied file is rewritten only when its content changes,
# and is patched in a folder of each call's own and moved into place whole,
# as lp-rtl does, so calls on one copy may overlap.
fe-rtl:
	@test -n "$(FE_PATCHES)" || { echo "fe-rtl: no RTL patch in eco/btr_fe"; exit 1; }
	@$(MAKE) --no-print-directory lp-rtl LP_DIR=$(FE_DIR) LP_PATCHES='$(FE_PATCHES)'

fe-bench:
	@test -n "$(FE_BENCH_PATCHES)" || { echo "fe-bench: no bench patch in eco/btr_fe"; exit 1; }
	@mkdir -p $(FE_BENCH_DIR) && tmp=$$(mktemp -d $(FE_BENCH_DIR).new.XXXXXX) || exit 1; \
	trap 'rm -rf $$tmp' EXIT; \
	cp $(FE_BENCH_FILES) $$tmp/ || exit 1; \
	for patch in $(FE_BENCH_PATCHES); do \
	    file=$$(sed -n 's|^+++ b/.*/||p' $$patch | head -1); \
	    test -s $$tmp/$$file || { echo "fe-bench: $$patch names no bench file"; exit 1; }; \
	    patch -s --fuzz=0 --no-backup-if-mismatch $$tmp/$$file < $$patch \
	        || { echo "fe-bench: $$patch does not apply"; exit 1; }; \
	done; \
	for file in $(notdir $(FE_BENCH_FILES)); do \
	    cmp -s $$tmp/$$file $(FE_BENCH_DIR)/$$file || mv $$tmp/$$file $(FE_BENCH_DIR)/$$file || exit 1; \
	done
	@echo "fe-bench: $(words $(FE_BENCH_PATCHES)) patches applied in $(FE_BENCH_DIR)"

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------
fe-kit:
	@mkdir -p $(FE_KIT)
	@python3 flow/eco_kit.py $(FE_KIT) > $(FE_DIR)/kit.log 2>&1 \
	    || { cat $(FE_DIR)/kit.log; exit 1; }

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# On the updated kit, at the released aim, so that the cones taken into the
# database carry no banned cell. The netlist is also sign-off's equivalence
# reference.
fe-synth: fe-rtl fe-kit
	@test -n "$(FE_DONT_USE)" || { echo "fe-synth: $(FE_KIT)/dont_use.txt lists no cell"; exit 1; }
	@$(MAKE) --no-print-directory synth $(FE_VARS)

# The resynthesized netlist against the patched RTL
fe-equivalence-synth: fe-synth
	@$(MAKE) --no-print-directory equivalence NETLIST=$(FE_SYNTH_DIR)/synth.v $(FE_VARS)

# ------------------------------------------------------------------------------
# Patch of the btr_eco database
# ------------------------------------------------------------------------------
# The read register takes the counts as a term of its own at its input, so
# the released read select stays.
FE_JOINS        := u_regs.core_rdata[*]=u_regs.misses_read[*]
FE_PATCH_LIBS    = $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FE_ECO_ENV       = FLOW_DIR=$(FE_ECO_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=$(FLOW_SDC) FE_KIT=$(FE_KIT) \
                   FE_PATCH=$(FE_ECO_DIR)/patch.tsv FE_CHAINS=$(FLOW_DIR)/scan_chains.tsv
FE_ECO_INPUTS    = $(SETUP_TCL) flow/scan.tcl flow/fe.tcl flow/fe_patch.py $(FE_SYNTH_DIR)/synth.v \
                   $(ECO_DIR)/eco.odb $(ECO_DIR)/btr.v $(FLOW_DIR)/scan_chains.tsv $(SDC_FILES) \
                   $(addprefix $(FE_KIT)/,cells.txt dont_use.txt setRC.tcl rcx_max.rules rcx_min.rules)
FE_GDS_INPUTS    = flow/gds.py $(FE_ECO_DIR)/fe.def

.PHONY: fe-patch fe-eco

fe-patch: fe-synth eco
	@mkdir -p $(FE_ECO_DIR)
	python3 flow/fe_patch.py --new $(FE_SYNTH_DIR)/synth.v --old $(ECO_DIR)/btr.v \
	    $(addprefix --lib ,$(FE_PATCH_LIBS)) $(addprefix --join ,$(FE_JOINS)) --out $(FE_ECO_DIR)/patch.tsv

fe-eco: fe-patch
	@test -n "$(ROUTER)" || { echo "fe-eco: ROUTER is not set (tools/tools.mk)"; exit 1; }
	@sum=$$( { sha256sum $(FE_ECO_INPUTS); echo "$(ROUTER) $(FE_ECO_ENV) $(FE_JOINS)"; } | sha256sum | cut -c1-64 ); \
	if [ -s $(FE_ECO_DIR)/fe.odb ] && [ "$$sum" = "$$(cat $(FE_ECO_DIR)/fe.sum 2>/dev/null)" ]; then \
	    echo "fe-eco: inputs unchanged, $(FE_ECO_DIR)/fe.odb kept"; \
	else \
	    rm -f $(FE_ECO_DIR)/fe.sum $(FE_ECO_DIR)/fe.odb; \
	    cp $(ECO_DIR)/eco.odb $(FE_ECO_DIR)/start.odb; \
	    echo "fe-eco: running on $(ECO_DIR)/eco.odb, log in $(FE_ECO_DIR)/fe.log"; \
	    $(FE_ECO_ENV) $(ROUTER) flow/fe.tcl > $(FE_ECO_DIR)/fe.log 2>&1 \
	        || { tail -30 $(FE_ECO_DIR)/fe.log; echo "fe-eco: failed"; exit 1; }; \
	    if awk '/^constraints: begin/,/^constraints: end/' $(FE_ECO_DIR)/fe.log | grep '\[WARNING STA-'; then \
	        echo "fe-eco: the SDC names objects that do not exist"; exit 1; \
	    fi; \
	    test -s $(FE_ECO_DIR)/fe.odb || { echo "fe-eco: no database written"; exit 1; }; \
	    echo "$$sum" > $(FE_ECO_DIR)/fe.sum; \
	fi
	@grep '^fe: ' $(FE_ECO_DIR)/fe.log
	@sum=$$(sha256sum $(FE_GDS_INPUTS) | sha256sum | cut -c1-64); \
	if [ -s $(FE_ECO_DIR)/btr.gds ] && [ "$$sum" = "$$(cat $(FE_ECO_DIR)/gds.sum 2>/dev/null)" ]; then \
	    echo "fe-eco: GDS inputs unchanged, $(FE_ECO_DIR)/btr.gds kept"; \
	else \
	    rm -f $(FE_ECO_DIR)/gds.sum; \
	    echo "fe-eco: merging the GDS, log in $(FE_ECO_DIR)/gds.log"; \
	    $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(FE_ECO_DIR)/fe.def -rd gds_file=$(FE_ECO_DIR)/btr.gds \
	        > $(FE_ECO_DIR)/gds.log 2>&1 || { tail -20 $(FE_ECO_DIR)/gds.log; echo "fe-eco: GDS merge failed"; exit 1; }; \
	    echo "$$sum" > $(FE_ECO_DIR)/gds.sum; \
	fi

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
include scripts/fe_checks.mk

# ------------------------------------------------------------------------------
# Equivalence of the final netlist
# ------------------------------------------------------------------------------
# Against the patched RTL; sign-off proves it against the resynthesized
# netlist too.
.PHONY: fe-equivalence-final
fe-equivalence-final: fe-eco
	@$(MAKE) --no-print-directory equivalence NETLIST=$(FE_ECO_DIR)/btr.v $(FE_VARS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Written as btr_eco's are, with the updated rules at each corner. The chain
# description is written from the final netlist, and the change and spare
# lists come from the ECO stage.
FE_HANDOFF_DIR   ?= $(FE_DIR)/handoff
FE_HANDOFF_WORK  ?= $(FE_HANDOFF_DIR)_work
FE_VIEWS_DIR     ?= views/btr_fe
FE_VIEW_FILES    := $(VIEW_FILES) $(SHIFT_VIEWS) fe_changes.txt
FE_HANDOFF_RULES ?= slow_1p08V_125C=$(FE_KIT)/rcx_max.rules typ_1p20V_25C=$(FE_KIT)/rcx_nom.rules \
                    fast_1p32V_m40C=$(FE_KIT)/rcx_min.rules
FE_HANDOFF_CAP_SCALES ?= slow_1p08V_125C=1.00 typ_1p20V_25C=1.00 fast_1p32V_m40C=1.00

.PHONY: fe-handoff-views fe-handoff fe-views check-handoff-fe

fe-handoff-views: fe-eco fe-kit
	$(call handoff_views,$(FE_ECO_DIR)/fe.odb,$(FE_HANDOFF_DIR),$(FE_HANDOFF_WORK),$(FE_HANDOFF_RULES),make fe-handoff,$(FE_HANDOFF_CAP_SCALES))
	python3 flow/handoff.py changes --list $(FE_ECO_DIR)/fe_changes.txt --generator 'make fe-handoff' \
	    --out $(FE_HANDOFF_DIR)/fe_changes.txt

fe-handoff: fe-handoff-views fe-chains
	cp $(FE_ECO_DIR)/btr.gds $(FE_ECO_DIR)/btr.v $(FE_ECO_DIR)/scan_chains.tsv $(FE_ECO_DIR)/fe_spares.txt $(FE_HANDOFF_DIR)/
	python3 flow/handoff.py parasitics --layout $(FE_ECO_DIR)/fe.def --signoff-dir $(FE_SIGNOFF_OUT) \
	    --own-dir $(FE_HANDOFF_WORK) --require-signoff --out $(FE_HANDOFF_DIR)
	python3 flow/handoff.py manifest --database $(FE_ECO_DIR) --generator fe-handoff --modes $(HANDOFF_MODES) \
	    --extra 'fe_changes.txt=cells changed against btr_eco: instance, cell before, cell after, kinds of change' \
	    --extra 'fe_spares.txt=spare cells for a later change in metal: cell, place, instance' \
	    --out $(FE_HANDOFF_DIR)

# Commit-ready copies of the views that sign-off holds to the rebuilt ones
fe-views: fe-handoff-views
	@for file in $(FE_VIEW_FILES); do \
	    mkdir -p $$(dirname $(FE_VIEWS_DIR)/$$file); \
	    cp $(FE_HANDOFF_DIR)/$$file $(FE_VIEWS_DIR)/$$file; \
	done
	@echo "fe-views: copied into $(FE_VIEWS_DIR)"

# The views read as the chip reads them
check-handoff-fe:
	$(HANDOFF_PYTHON) scripts/check_handoff.py --layer-map $(HANDOFF_LAYER_MAP) --sta '$(HANDOFF_STA)' \
	    --tolerance-ps $(HANDOFF_TOLERANCE_PS) --views $(FE_HANDOFF_DIR) --signoff-dir $(FE_SIGNOFF_OUT) \
	    --work $(FE_CHECKS_DIR)/handoff --report $(FE_CHECKS_DIR)/handoff/report.txt

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# btr_eco's final layout, rebuilt by the same make, is the start that the
# [frozen] table holds the ECO to.
FE_SIGNOFF_STEPS = own-checks-fe check-changes-fe-placed check-fe-fail fe-equivalence-final fe-handoff \
                   check-handoff-fe check-lockstep-fe check-lockstep-fe-fail check-mutant-proofs-fe

.PHONY: signoff-fe check-changes-fe-placed
check-changes-fe-placed:
	@$(MAKE) --no-print-directory check-changes-fe FE_CHANGES_DEF=$(FE_ECO_DIR)/place.def

signoff-fe: fe-handoff-views fe-bench eco
	@status=0; \
	signoff run signoff/btr_fe.toml -j $(SIGNOFF_CORES) --out $(FE_SIGNOFF_OUT) \
	    -D syn=$(FE_SYNTH_DIR) -D fe=$(FE_ECO_DIR) -D kit=$(FE_KIT) -D handoff=$(FE_HANDOFF_DIR) \
	    -D base=$(ECO_DIR) $(FE_SIGNOFF_ARGS) || status=1; \
	for step in $(FE_SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step CHECKS_DIR=$(FE_CHECKS_DIR) || { status=1; echo "signoff-fe: FAIL: $$step"; }; \
	done; \
	exit $$status
