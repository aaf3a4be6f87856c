# ==============================================================================
# tools.mk : synthesis and equivalence targets (make include)
# ==============================================================================

GATESYN       ?= gatesyn
ROUTER        ?= laypnr -no_init -no_splash -exit
SIM           ?= poppy sim --threads 4
SIM_TOP       ?= --top
SIM_LIB       ?= -v
SIM_GATES     ?= -nospecify
VERILATE      ?= poppy verilate
TOOLS_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_DIR     ?= build/syn
SYNTH_TOP     ?= btr
LANES         ?= 64
SYNTH_SDC     ?= constraints/btr_flow.sdc
SYNTH_THREADS ?= 4
SYNTH_DONT_USE ?=
BTR_LEVEL     ?=

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------
STDCELL_DIR       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR          ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS       ?= RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SYNTH_STDCELL_LIB ?= $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_MACRO_LIBS  ?= $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SYNTH_TECH_LEF    ?= $(STDCELL_DIR)/lef/sg13g2_tech.lef
SYNTH_CELL_LEF    ?= $(STDCELL_DIR)/lef/sg13g2_stdcell.lef

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The file list comes from design.json; RTL_FILES on the command line wins.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
.PHONY: synth synth-report

# The netlist is made again only when the content of its inputs or the
# settings change. Their sum is kept in synth.sum beside it, so checked-out
# files with new dates are taken as they are.
SYNTH_INPUTS   = $(RTL_FILES) $(sort $(wildcard constraints/*.sdc)) $(TOOLS_DIR)/synth.tcl
SYNTH_SETTINGS = $(GATESYN) $(SYNTH_TOP) $(LANES) $(SYNTH_SDC) $(SYNTH_THREADS) $(SYNTH_TARGET_PERIOD) \
                 $(SYNTH_STDCELL_LIB) $(SYNTH_MACRO_LIBS) $(SYNTH_TECH_LEF) $(SYNTH_CELL_LEF) \
                 $(SYNTH_DONT_USE) $(BTR_LEVEL)

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@sums=$$(sha256sum $(SYNTH_INPUTS)) || { echo "synth: an input is missing"; exit 1; }; \
	sum=$$( { echo "$$sums"; echo "$(SYNTH_SETTINGS)"; } | sha256sum | cut -c1-64 ); \
	if [ -s $(SYNTH_DIR)/synth.v ] && [ "$$sum" = "$$(cat $(SYNTH_DIR)/synth.sum 2>/dev/null)" ]; then \
	    echo "synth: inputs unchanged, $(SYNTH_DIR)/synth.v kept"; \
	    exit 0; \
	fi; \
	rm -f $(SYNTH_DIR)/synth.v $(SYNTH_DIR)/synth.sum; \
	echo "synth: running, log in $(SYNTH_DIR)/synth.log"; \
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_LANES=$(LANES) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_STDCELL_LIB=$(SYNTH_STDCELL_LIB) SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_CELL_LEF=$(SYNTH_CELL_LEF) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" BTR_LEVEL=$(BTR_LEVEL) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_DIR)/synth.v; exit 1; }; \
	test -s $(SYNTH_DIR)/synth.v || { echo "synth: no netlist written"; exit 1; }; \
	if grep '^Warning: \[SDC-' $(SYNTH_DIR)/synth.log; then \
	    echo "synth: the constraints did not read cleanly"; rm -f $(SYNTH_DIR)/synth.v; exit 1; \
	fi; \
	grep -A8 '^==== results' $(SYNTH_DIR)/synth.log; \
	echo "$$sum" > $(SYNTH_DIR)/synth.sum

$(SYNTH_DIR)/synth.v: synth

# Cells by unit and the projected ECO size of the synthesized netlist
synth-report: synth
	python3 scripts/cell_count.py $(SYNTH_DIR)/synth.v $(addprefix --lib ,$(SYNTH_STDCELL_LIB) $(SYNTH_MACRO_LIBS)) \
	  > $(SYNTH_DIR)/cell_count.txt; status=$$?; cat $(SYNTH_DIR)/cell_count.txt; exit $$status
	python3 scripts/eco_projection.py $(SYNTH_DIR)/synth.v \
	  > $(SYNTH_DIR)/eco_projection.txt; status=$$?; cat $(SYNTH_DIR)/eco_projection.txt; exit $$status

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# NETLIST is the last netlist of the flow, after scan stitching and placement.
EQ_DIR  ?= $(SYNTH_DIR)/eqcheck
EQ_WALL ?= 3600

.PHONY: eqcheck equivalence
equivalence: eqcheck

eqcheck:
	@test -n "$(NETLIST)" || { echo "eqcheck: give NETLIST=path"; exit 1; }
	EQ_TOP=$(SYNTH_TOP) EQ_LANES=$(LANES) EQ_THREADS=$(SYNTH_THREADS) EQ_WALL=$(EQ_WALL) \
	EQ_SOURCES="$(RTL_FILES)" EQ_STAGES=$(SYNTH_DIR)/stages \
	EQ_LIBS="$(SYNTH_STDCELL_LIB) $(SYNTH_MACRO_LIBS)" \
	$(TOOLS_DIR)/eqcheck/run.sh $(NETLIST) $(EQ_DIR)

# An RTL mutant against the frozen RTL, from reset on. Its verdict is
# recorded; the mutant proofs of scripts/checks.mk stand where this gives
# no answer.
MUTANT       ?= c_last_reset
EQ_MUT_DIR   ?= build/checks/eqcheck_mutant/$(MUTANT)
EQ_MUT_WALL  ?= 900

.PHONY: eqcheck-mutant
eqcheck-mutant:
	EQ_TOP=$(SYNTH_TOP) EQ_LANES=$(LANES) EQ_THREADS=$(SYNTH_THREADS) EQ_WALL=$(EQ_MUT_WALL) \
	EQ_SOURCES="$(RTL_FILES)" EQ_LIBS="$(SYNTH_STDCELL_LIB) $(SYNTH_MACRO_LIBS)" \
	$(TOOLS_DIR)/eqcheck/mutant.sh tests/mutants/$(MUTANT).patch $(EQ_MUT_DIR)

# ------------------------------------------------------------------------------
# Mapping onto spare cells
# ------------------------------------------------------------------------------
# Each module of SPARE_MAP_IN is mapped for area onto the cells of
# SPARE_MAP_KINDS and the tie-low cell alone, into SPARE_MAP_DIR/MODULE.v.
SPARE_MAP_LIB ?= $(SYNTH_STDCELL_LIB)

.PHONY: spare-map
spare-map:
	@test -s "$(SPARE_MAP_IN)" || { echo "spare-map: no terms in '$(SPARE_MAP_IN)'"; exit 1; }
	@modules=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(SPARE_MAP_IN)); \
	test -n "$$modules" || { echo "spare-map: $(SPARE_MAP_IN) holds no module"; exit 1; }; \
	mkdir -p $(SPARE_MAP_DIR); \
	for module in $$modules; do \
	    rm -f $(SPARE_MAP_DIR)/$$module.v; \
	    SPARE_MAP_LIB=$(SPARE_MAP_LIB) SPARE_MAP_KINDS="$(SPARE_MAP_KINDS)" SPARE_MAP_TIE_LOW=$(SPARE_MAP_TIE_LOW) \
	    SPARE_MAP_IN=$(SPARE_MAP_IN) SPARE_MAP_TOP=$$module SPARE_MAP_OUT=$(SPARE_MAP_DIR)/$$module.v \
	    $(GATESYN) $(TOOLS_DIR)/spare_map.tcl > $(SPARE_MAP_DIR)/$$module.log 2>&1 \
	        || { tail -20 $(SPARE_MAP_DIR)/$$module.log; echo "spare-map: $$module failed"; exit 1; }; \
	    grep -q 'PROOF-001.*proved' $(SPARE_MAP_DIR)/$$module.log \
	        || { echo "spare-map: $$module: no proof of the mapping in its log"; exit 1; }; \
	    test -s $(SPARE_MAP_DIR)/$$module.v || { echo "spare-map: $$module: no netlist written"; exit 1; }; \
	    echo "spare-map: $$module: $$(grep -c '^ *sg13g2_' $(SPARE_MAP_DIR)/$$module.v) cells"; \
	done
