# ==============================================================================
# mo.mk : metal-only ECO btr_mo on the btr_fe database (make include)
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The change is btr_fe's patched RTL with the patches of eco/btr_mo, taken
# into btr_fe's routed database on its spare cells. Patches that name rtl/
# change the RTL, those that name tb/ or tests/ the bench; both apply to
# copies of btr_fe's patched files.
MO_DIR          ?= build/btr_mo
MO_RTL_DIR      := $(MO_DIR)/rtl
MO_BENCH_DIR    := $(MO_DIR)/tb
MO_ALL_PATCHES  := $(sort $(wildcard eco/btr_mo/*.patch))
MO_PATCHES      := $(foreach patch,$(MO_ALL_PATCHES),$(if $(shell grep -l '^+++ b/rtl/' $(patch)),$(patch)))
MO_BENCH_PATCHES = $(filter-out $(MO_PATCHES),$(MO_ALL_PATCHES))
MO_RTL_FILES     = $(addprefix $(MO_RTL_DIR)/,$(notdir $(RTL_FILES)))
MO_KIT          := $(MO_DIR)/kit
MO_SYNTH_DIR    ?= $(MO_DIR)/syn
MO_ECO_DIR      ?= $(MO_DIR)/eco
MO_SIGNOFF_OUT  ?= $(MO_DIR)/signoff
MO_SIGNOFF_ARGS ?=
MO_CHECKS_DIR   ?= $(MO_DIR)/checks

MO_DONT_USE = $(shell sed -n '/^[a-z]/p' $(MO_KIT)/dont_use.txt 2>/dev/null)
MO_VARS     = SYNTH_DIR=$(MO_SYNTH_DIR) BTR_LEVEL=btr_eco RTL_FILES='$(MO_RTL_FILES)' \
              SYNTH_DONT_USE='$(MO_DONT_USE)' CHECKS_DIR=$(MO_CHECKS_DIR)

.PHONY: mo-rtl mo-bench mo-kit mo-synth mo-equivalence-synth

# ------------------------------------------------------------------------------
# Patched RTL and bench
# ------------------------------------------------------------------------------
# Both start from btr_fe's patched copies, so the frozen RTL and the locked
# bench stay as released.
mo-rtl: fe-rtl
	@test -n "$(MO_PATCHES)" || { echo "mo-rtl: no RTL patch in eco/btr_mo"; exit 1; }
	@$(MAKE) --no-print-directory lp-rtl LP_DIR=$(MO_DIR) LP_PATCHES='$(MO_PATCHES)' RTL_FILES='$(FE_RTL_FILES)'

mo-bench: fe-bench
	@test -n "$(MO_BENCH_PATCHES)" || { echo "mo-bench: no bench patch in eco/btr_mo"; exit 1; }
	@mkdir -p $(MO_BENCH_DIR) && tmp=$$(mktemp -d $(MO_BENCH_DIR).new.XXXXXX) || exit 1; \
	trap 'rm -rf $$tmp' EXIT; \
	cp $(addprefix $(FE_BENCH_DIR)/,$(notdir $(FE_BENCH_FILES))) $$tmp/ || exit 1; \
	for patch in $(MO_BENCH_PATCHES); do \
	    file=$$(sed -n 's|^+++ b/.*/||p' $$patch | head -1); \
	    test -s $$tmp/$$file || { echo "mo-bench: $$patch names no bench file"; exit 1; }; \
	    patch -s --fuzz=0 --no-backup-if-mismatch $$tmp/$$file < $$patch \
	        || { echo "mo-bench: $$patch does not apply"; exit 1; }; \
	done; \
	for file in $(notdir $(FE_BENCH_FILES)); do \
	    cmp -s $$tmp/$$file $(MO_BENCH_DIR)/$$file || mv $$tmp/$$file $(MO_BENCH_DIR)/$$file || exit 1; \
	done
	@echo "mo-bench: $(words $(MO_BENCH_PATCHES)) patches applied in $(MO_BENCH_DIR)"

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------
mo-kit:
	@mkdir -p $(MO_KIT)
	@python3 flow/eco_kit.py $(MO_KIT) > $(MO_DIR)/kit.log 2>&1 \
	    || { cat $(MO_DIR)/kit.log; exit 1; }

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# On the updated kit, at the released aim. The netlist gives the cones of
# the two kept terms and is sign-off's equivalence reference.
mo-synth: mo-rtl mo-kit
	@test -n "$(MO_DONT_USE)" || { echo "mo-synth: $(MO_KIT)/dont_use.txt lists no cell"; exit 1; }
	@$(MAKE) --no-print-directory synth $(MO_VARS)

mo-equivalence-synth: mo-synth
	@$(MAKE) --no-print-directory equivalence NETLIST=$(MO_SYNTH_DIR)/synth.v $(MO_VARS)

# ------------------------------------------------------------------------------
# Spare patch
# ------------------------------------------------------------------------------
# BURSTS takes count_event at every load of burst_event, and the read
# register's bit 0 takes rev_read beside its released input. The cones of
# both terms are cut at nets that btr_fe already has, found by name or by
# function, and what is left is mapped onto the kinds of spare cells.
MO_REPLACES     := u_regs.count_event=u_resamp.burst_event
MO_JOINS        := u_regs.core_rdata[0]=u_regs.rev_read
MO_SPARE_KINDS  := sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_xor2_1 sg13g2_mux2_2 sg13g2_a21oi_2 sg13g2_o21ai_1 \
                   sg13g2_inv_2 sg13g2_buf_2
MO_TIE_LOW      := sg13g2_tielo
MO_PATCH_LIBS    = $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MO_BASE_DIR     ?= $(FE_ECO_DIR)

.PHONY: mo-patch mo-eco

mo-patch: mo-synth fe-eco
	@mkdir -p $(MO_ECO_DIR)
	python3 flow/mo_map.py cones --new $(MO_SYNTH_DIR)/synth.v --old $(MO_BASE_DIR)/btr.v \
	    $(addprefix --lib ,$(MO_PATCH_LIBS)) $(addprefix --replace ,$(MO_REPLACES)) \
	    $(addprefix --join ,$(MO_JOINS)) --verilog $(MO_ECO_DIR)/terms.v --table $(MO_ECO_DIR)/terms.tsv
	@$(MAKE) --no-print-directory spare-map SPARE_MAP_IN=$(MO_ECO_DIR)/terms.v SPARE_MAP_DIR=$(MO_ECO_DIR)/mapped \
	    SPARE_MAP_KINDS='$(MO_SPARE_KINDS)' SPARE_MAP_TIE_LOW=$(MO_TIE_LOW)
	python3 flow/mo_map.py patch --table $(MO_ECO_DIR)/terms.tsv --mapped-dir $(MO_ECO_DIR)/mapped \
	    $(addprefix --lib ,$(MO_PATCH_LIBS)) --kinds '$(MO_SPARE_KINDS)' --tie-low $(MO_TIE_LOW) \
	    --out $(MO_ECO_DIR)/patch.tsv

# ------------------------------------------------------------------------------
# Metal-only change of the btr_fe database
# ------------------------------------------------------------------------------
MO_ECO_ENV    = FLOW_DIR=$(MO_ECO_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=$(FLOW_SDC) MO_KIT=$(MO_KIT) \
                MO_PATCH=$(MO_ECO_DIR)/patch.tsv
MO_ECO_INPUTS = $(SETUP_TCL) flow/scan.tcl flow/mo.tcl $(MO_ECO_DIR)/patch.tsv $(MO_BASE_DIR)/fe.odb $(SDC_FILES) \
                $(addprefix $(MO_KIT)/,dont_use.txt setRC.tcl rcx_max.rules rcx_min.rules)
MO_GDS_INPUTS = flow/gds.py $(MO_ECO_DIR)/mo.def

mo-eco: mo-patch
	@test -n "$(ROUTER)" || { echo "mo-eco: ROUTER is not set (tools/tools.mk)"; exit 1; }
	@sum=$$( { sha256sum $(MO_ECO_INPUTS); echo "$(ROUTER) $(MO_ECO_ENV)"; } | sha256sum | cut -c1-64 ); \
	if [ -s $(MO_ECO_DIR)/mo.odb ] && [ "$$sum" = "$$(cat $(MO_ECO_DIR)/mo.sum 2>/dev/null)" ]; then \
	    echo "mo-eco: inputs unchanged, $(MO_ECO_DIR)/mo.odb kept"; \
	else \
	    rm -f $(MO_ECO_DIR)/mo.sum $(MO_ECO_DIR)/mo.odb; \
	    cp $(MO_BASE_DIR)/fe.odb $(MO_ECO_DIR)/start.odb; \
	    echo "mo-eco: running on $(MO_BASE_DIR)/fe.odb, log in $(MO_ECO_DIR)/mo.log"; \
	    $(MO_ECO_ENV) $(ROUTER) flow/mo.tcl > $(MO_ECO_DIR)/mo.log 2>&1 \
	        || { tail -30 $(MO_ECO_DIR)/mo.log; echo "mo-eco: failed"; exit 1; }; \
	    if awk '/^constraints: begin/,/^constraints: end/' $(MO_ECO_DIR)/mo.log | grep '\[WARNING STA-'; then \
	        echo "mo-eco: the SDC names objects that do not exist"; exit 1; \
	    fi; \
	    test -s $(MO_ECO_DIR)/mo.odb || { echo "mo-eco: no database written"; exit 1; }; \
	    echo "$$sum" > $(MO_ECO_DIR)/mo.sum; \
	fi
	@grep '^mo: ' $(MO_ECO_DIR)/mo.log
	@sum=$$(sha256sum $(MO_GDS_INPUTS) | sha256sum | cut -c1-64); \
	if [ -s $(MO_ECO_DIR)/btr.gds ] && [ "$$sum" = "$$(cat $(MO_ECO_DIR)/gds.sum 2>/dev/null)" ]; then \
	    echo "mo-eco: GDS inputs unchanged, $(MO_ECO_DIR)/btr.gds kept"; \
	else \
	    rm -f $(MO_ECO_DIR)/gds.sum; \
	    echo "mo-eco: merging the GDS, log in $(MO_ECO_DIR)/gds.log"; \
	    $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(MO_ECO_DIR)/mo.def -rd gds_file=$(MO_ECO_DIR)/btr.gds \
	        > $(MO_ECO_DIR)/gds.log 2>&1 || { tail -20 $(MO_ECO_DIR)/gds.log; echo "mo-eco: GDS merge failed"; exit 1; }; \
	    echo "$$sum" > $(MO_ECO_DIR)/gds.sum; \
	fi

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
include scripts/mo_checks.mk

# ------------------------------------------------------------------------------
# Equivalence of the final netlist
# ------------------------------------------------------------------------------
# Against the patched RTL; sign-off proves it against the resynthesized
# netlist too.
.PHONY: mo-equivalence-final
mo-equivalence-final: mo-eco
	@$(MAKE) --no-print-directory equivalence NETLIST=$(MO_ECO_DIR)/btr.v $(MO_VARS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Written as btr_fe's are, with the updated rules at each corner. The chain
# description is btr_fe's, which the change keeps; the spare, net and
# mask-layer lists come from the ECO stage and the GDS comparison.
MO_HANDOFF_DIR   ?= $(MO_DIR)/handoff
MO_HANDOFF_WORK  ?= $(MO_HANDOFF_DIR)_work
MO_VIEWS_DIR     ?= views/btr_mo
MO_VIEW_FILES    := $(VIEW_FILES) $(SHIFT_VIEWS) mo_changes.txt
MO_HANDOFF_RULES ?= slow_1p08V_125C=$(MO_KIT)/rcx_max.rules typ_1p20V_25C=$(MO_KIT)/rcx_nom.rules \
                    fast_1p32V_m40C=$(MO_KIT)/rcx_min.rules

.PHONY: mo-handoff-views mo-handoff mo-views check-handoff-mo mo-abstract-compare

mo-handoff-views: mo-eco mo-kit
	$(call handoff_views,$(MO_ECO_DIR)/mo.odb,$(MO_HANDOFF_DIR),$(MO_HANDOFF_WORK),$(MO_HANDOFF_RULES),make mo-handoff,$(FE_HANDOFF_CAP_SCALES))
	@{ echo "# =========================================================================="; \
	   echo "# mo_changes.txt : spare cells and nets of the change, generated by make mo-handoff"; \
	   echo "# =========================================================================="; \
	   echo "# No cell added, removed, resized or moved. Spare cells used, with each net joined:"; \
	   grep -v '^#' $(MO_ECO_DIR)/mo_spares_used.txt; \
	   echo "# Nets changed and rerouted, with the pins gained (+) and lost (-):"; \
	   grep -v '^#' $(MO_ECO_DIR)/mo_nets.txt; } > $(MO_HANDOFF_DIR)/mo_changes.txt

# The abstract must match btr_fe's, since pins, outline and obstructions
# stay.
mo-abstract-compare: mo-handoff-views
	@mkdir -p $(MO_CHECKS_DIR)
	@grep -v '^#' $(MO_HANDOFF_DIR)/btr.lef > $(MO_CHECKS_DIR)/btr_mo.lef.body
	@grep -v '^#' $(FE_VIEWS_DIR)/btr.lef > $(MO_CHECKS_DIR)/btr_fe.lef.body
	@cmp -s $(MO_CHECKS_DIR)/btr_mo.lef.body $(MO_CHECKS_DIR)/btr_fe.lef.body \
	    || { diff $(MO_CHECKS_DIR)/btr_mo.lef.body $(MO_CHECKS_DIR)/btr_fe.lef.body | head; \
	         echo "mo-abstract-compare: FAIL: the abstract differs from btr_fe's"; exit 1; }
	@echo "mo-abstract-compare: the abstract equals btr_fe's outside its banner"

mo-handoff: mo-handoff-views mo-mask-layers
	cp $(MO_ECO_DIR)/btr.gds $(MO_ECO_DIR)/btr.v $(MO_CHAIN_FILE) $(MO_ECO_DIR)/mo_spares_used.txt \
	    $(MO_ECO_DIR)/mo_spares_left.txt $(MO_ECO_DIR)/mo_nets.txt $(MO_ECO_DIR)/mo_mask_layers.txt \
	    $(MO_ECO_DIR)/mo_paths.txt $(MO_HANDOFF_DIR)/
	python3 flow/handoff.py parasitics --layout $(MO_ECO_DIR)/mo.def --signoff-dir $(MO_SIGNOFF_OUT) \
	    --own-dir $(MO_HANDOFF_WORK) --require-signoff --out $(MO_HANDOFF_DIR)
	python3 flow/handoff.py manifest --database $(MO_ECO_DIR) --generator mo-handoff --modes $(HANDOFF_MODES) \
	    --extra 'mo_changes.txt=spare cells used and nets changed against btr_fe' \
	    --extra 'mo_spares_used.txt=spare cells used: kind, cluster, place, each net joined with its fanout before and after' \
	    --extra 'mo_spares_left.txt=free spare cells by cluster and kind' \
	    --extra 'mo_nets.txt=nets changed and rerouted, with the pins gained and lost' \
	    --extra 'mo_mask_layers.txt=GDS layers that differ from btr_fe: the masks that the chip reorders' \
	    --extra 'mo_paths.txt=slack of the paths through the change before and after, flow extraction' \
	    --out $(MO_HANDOFF_DIR)

# Commit-ready copies of the views that sign-off holds to the rebuilt ones
mo-views: mo-handoff-views
	@for file in $(MO_VIEW_FILES); do \
	    mkdir -p $$(dirname $(MO_VIEWS_DIR)/$$file); \
	    cp $(MO_HANDOFF_DIR)/$$file $(MO_VIEWS_DIR)/$$file; \
	done
	@echo "mo-views: copied into $(MO_VIEWS_DIR)"

# The views read as the chip reads them
check-handoff-mo:
	$(HANDOFF_PYTHON) scripts/check_handoff.py --layer-map $(HANDOFF_LAYER_MAP) --sta '$(HANDOFF_STA)' \
	    --tolerance-ps $(HANDOFF_TOLERANCE_PS) --views $(MO_HANDOFF_DIR) --signoff-dir $(MO_SIGNOFF_OUT) \
	    --work $(MO_CHECKS_DIR)/handoff --report $(MO_CHECKS_DIR)/handoff/report.txt

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# btr_fe's final layout, rebuilt by the same make, is the start that the
# [frozen] table holds the change to.
MO_SIGNOFF_STEPS = own-checks-mo check-mo-fail mo-equivalence-final mo-abstract-compare mo-handoff \
                   check-handoff-mo check-lockstep-mo check-lockstep-mo-fail check-mutant-proofs-mo

.PHONY: signoff-mo
signoff-mo: mo-handoff-views mo-bench fe-eco
	@status=0; \
	signoff run signoff/btr_mo.toml -j $(SIGNOFF_CORES) --out $(MO_SIGNOFF_OUT) \
	    -D syn=$(MO_SYNTH_DIR) -D mo=$(MO_ECO_DIR) -D kit=$(MO_KIT) -D handoff=$(MO_HANDOFF_DIR) \
	    -D base=$(FE_ECO_DIR) $(MO_SIGNOFF_ARGS) || status=1; \
	for step in $(MO_SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step CHECKS_DIR=$(MO_CHECKS_DIR) || { status=1; echo "signoff-mo: FAIL: $$step"; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The layout, and a change map with the wires of the changed nets, the
# spares used and the registers they serve, shown alone.
MO_PICTURE_CELLS = ^($(subst $(space),|,$(strip $(shell awk 'NR > 2 { print $$5 }' $(MO_ECO_DIR)/mo_spares_used.txt 2>/dev/null | sort -u))))$$|^u_regs\.bursts|^u_regs\.core_rdata\[0\]|burst_event|miss_event
space := $(subst ,, )

.PHONY: mo-pictures
mo-pictures: mo-eco
	@cp $(MO_ECO_DIR)/mo.def $(MO_ECO_DIR)/mo_change.def
	@rm -f $(MO_ECO_DIR)/mo.png $(MO_ECO_DIR)/mo_change.png
	PICTURE_WIDTH=720 $(MAKE) --no-print-directory FLOW_DIR=$(MO_ECO_DIR) $(MO_ECO_DIR)/mo.png
	nets=$$(python3 -c 'import re, sys; names = [l.split("\t")[0] for l in open(sys.argv[1]) if not l.startswith("#")]; \
	    print("^(" + "|".join(re.escape(n) for n in names if not n.startswith("spare_")) + ")$$")' $(MO_ECO_DIR)/mo_nets.txt); \
	PICTURE_WIDTH=720 PICTURE_NETS="$$nets" PICTURE_KEEP='$(MO_PICTURE_CELLS)' \
	    $(MAKE) --no-print-directory FLOW_DIR=$(MO_ECO_DIR) $(MO_ECO_DIR)/mo_change.png
	cp $(MO_ECO_DIR)/mo.png runs/btr_mo_layout.png
	cp $(MO_ECO_DIR)/mo_change.png runs/btr_mo_change.png
