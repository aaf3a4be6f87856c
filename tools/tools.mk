# ==============================================================================
# tools.mk : synthesis and equivalence targets (make include)
# ==============================================================================

GATESYN       ?= gatesyn
ROUTER        ?= laypnr -no_init -no_splash -exit
SIM           ?= poppy sim --threads 4
SIM_TOP       ?= --top
SIM_LIB       ?= -v
SIM_GATES     ?= -nospecify
TOOLS_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_DIR     ?= build/syn
SYNTH_TOP     ?= btr
LANES         ?= 64
SYNTH_SDC     ?= constraints/btr_flow.sdc
SYNTH_THREADS ?= 4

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
synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: $(RTL_FILES) $(wildcard constraints/*.sdc) $(TOOLS_DIR)/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_LANES=$(LANES) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_STDCELL_LIB=$(SYNTH_STDCELL_LIB) SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_CELL_LEF=$(SYNTH_CELL_LEF) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "synth: no netlist written"; exit 1; }
	@! grep '^Warning: \[SDC-' $(SYNTH_DIR)/synth.log || { echo "synth: the constraints did not read cleanly"; rm -f $@; exit 1; }
	@grep -A8 '^==== results' $(SYNTH_DIR)/synth.log

# Cells by unit and the projected ECO size of the synthesized netlist
synth-report: $(SYNTH_DIR)/synth.v
	python3 scripts/cell_count.py $< $(addprefix --lib ,$(SYNTH_STDCELL_LIB) $(SYNTH_MACRO_LIBS)) \
	  > $(SYNTH_DIR)/cell_count.txt; status=$$?; cat $(SYNTH_DIR)/cell_count.txt; exit $$status
	python3 scripts/eco_projection.py $< \
	  > $(SYNTH_DIR)/eco_projection.txt; status=$$?; cat $(SYNTH_DIR)/eco_projection.txt; exit $$status

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# NETLIST is the last netlist of the flow, after scan stitching and placement.
EQ_DIR  ?= $(SYNTH_DIR)/eqcheck
EQ_WALL ?= 3600

.PHONY: eqcheck
eqcheck:
	@test -n "$(NETLIST)" || { echo "eqcheck: give NETLIST=path"; exit 1; }
	EQ_TOP=$(SYNTH_TOP) EQ_LANES=$(LANES) EQ_THREADS=$(SYNTH_THREADS) EQ_WALL=$(EQ_WALL) \
	EQ_SOURCES="$(RTL_FILES)" EQ_STAGES=$(SYNTH_DIR)/stages \
	EQ_LIBS="$(SYNTH_STDCELL_LIB) $(SYNTH_MACRO_LIBS)" \
	$(TOOLS_DIR)/eqcheck/run.sh $(NETLIST) $(EQ_DIR)
