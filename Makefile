# ==============================================================================
# Makefile : synthesis, layout and layout checks of btr
# ==============================================================================

.DEFAULT_GOAL := all

include tools/tools.mk

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
FLOW_DIR     ?= build/flow
FLOW_THREADS ?= 8
FLOW_SDC     ?= constraints/btr_flow.sdc
FLOW_NETLIST ?= $(SYNTH_DIR)/synth.v
SDC_FILES    := $(sort $(wildcard constraints/*.sdc))

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=$(FLOW_SDC) \
           FLOW_NETLIST=$(FLOW_NETLIST)

# ROUTER runs a Tcl script of OpenROAD commands and exits; tools/tools.mk
# names it. Pictures and the floorplan check run in OpenROAD itself, which
# reads the stages' DEF.
OPENROAD ?= openroad -no_splash -exit
KLAYOUT  ?= klayout

SETUP_TCL := flow/setup.tcl

# The project's own checks on the built layout
include scripts/checks.mk

.PHONY: all floorplan place cts route final gds picture ci-flow check-floorplan \
        check-floorplan-selftest early clean-flow

all: final picture

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------
# A stage runs again only when the content of its inputs changes: the sum of
# its inputs is kept beside its database, so restored files with new dates
# are taken as they are. Each stage fails on an SDC line that matches nothing.
define run_stage
	@test -n "$(ROUTER)" || { echo "$(1): ROUTER is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(FLOW_DIR)
	@sum=$$( { sha256sum $(2); echo "$(ROUTER) $(FLOW_ENV)"; } | sha256sum | cut -c1-64 ); \
	if [ -s $(FLOW_DIR)/$(1).odb ] && [ "$$sum" = "$$(cat $(FLOW_DIR)/$(1).sum 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, $(FLOW_DIR)/$(1).odb kept"; \
	else \
	    rm -f $(FLOW_DIR)/$(1).sum; \
	    echo "$(1): running, log in $(FLOW_DIR)/$(1).log"; \
	    $(FLOW_ENV) $(ROUTER) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	        || { tail -30 $(FLOW_DIR)/$(1).log; echo "$(1): failed"; exit 1; }; \
	    if awk '/^constraints: begin/,/^constraints: end/' $(FLOW_DIR)/$(1).log | grep '\[WARNING STA-'; then \
	        echo "$(1): the SDC names objects that do not exist"; exit 1; \
	    fi; \
	    test -s $(FLOW_DIR)/$(1).odb || { echo "$(1): no database written"; exit 1; }; \
	    echo "$$sum" > $(FLOW_DIR)/$(1).sum; \
	fi
endef

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
floorplan: synth
	$(call run_stage,floorplan,$(SETUP_TCL) flow/scan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl \
	    flow/floorplan.tcl $(FLOW_NETLIST) $(SDC_FILES))

place: floorplan
	$(call run_stage,place,$(SETUP_TCL) flow/scan.tcl flow/scan_stitch.tcl flow/pins.tcl flow/place.tcl \
	    $(FLOW_DIR)/floorplan.odb $(SDC_FILES))

cts: place
	$(call run_stage,cts,$(SETUP_TCL) flow/cts.tcl $(FLOW_DIR)/place.odb $(SDC_FILES))

route: cts
	$(call run_stage,route,$(SETUP_TCL) flow/route.tcl $(FLOW_DIR)/cts.odb $(SDC_FILES))

final: route
	$(call run_stage,final,$(SETUP_TCL) flow/final.tcl $(FLOW_DIR)/route.odb $(SDC_FILES))
	@$(MAKE) --no-print-directory gds

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The kit's cell and SRAM layouts are merged into the final DEF by KLayout.
GDS_INPUTS = flow/gds.py $(FLOW_DIR)/final.def

gds:
	@sum=$$(sha256sum $(GDS_INPUTS) | sha256sum | cut -c1-64); \
	if [ -s $(FLOW_DIR)/btr.gds ] && [ "$$sum" = "$$(cat $(FLOW_DIR)/gds.sum 2>/dev/null)" ]; then \
	    echo "gds: inputs unchanged, $(FLOW_DIR)/btr.gds kept"; \
	else \
	    rm -f $(FLOW_DIR)/gds.sum; \
	    echo "gds: merging, log in $(FLOW_DIR)/gds.log"; \
	    $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$(FLOW_DIR)/btr.gds \
	        > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; echo "gds: failed"; exit 1; }; \
	    echo "$$sum" > $(FLOW_DIR)/gds.sum; \
	fi

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def scripts/picture.tcl
	FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=4 FLOW_SDC=$(FLOW_SDC) PICTURE_DEF=$< PICTURE_PNG=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl > $(FLOW_DIR)/$*_picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$*_picture.log; exit 1; }

picture: final
	@$(MAKE) --no-print-directory $(FLOW_DIR)/place.png $(FLOW_DIR)/final.png

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
CHECK_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=4 FLOW_SDC=$(FLOW_SDC)

check-floorplan: place
	$(CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/floorplan.def CHECK_STAGE=floorplan \
	    $(OPENROAD) scripts/check_floorplan.tcl
	$(CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/place.def CHECK_STAGE=place CHECK_CHAINS=$(FLOW_DIR)/scan_chains.tsv \
	    $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a placed layout with four planted faults.
check-floorplan-selftest: place
	@$(CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/place.def CHECK_STAGE=place CHECK_CHAINS=$(FLOW_DIR)/scan_chains.tsv \
	    CHECK_BREAK=1 $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_selftest.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|check_floorplan)' $(FLOW_DIR)/check_selftest.log; \
	    if [ $$status -eq 0 ]; then echo "check_floorplan: passed a broken layout"; exit 1; fi; \
	    for fault in 'keep-out holds' 'is R0, the south strip' 'chn_valid on the east' 'supply pins'; do \
	        grep -q "FAIL.*$$fault" $(FLOW_DIR)/check_selftest.log \
	            || { echo "check_floorplan: missed the planted fault '$$fault'"; exit 1; }; \
	    done; \
	    echo "check_floorplan: broken layout rejected with every planted fault"

# Synthesis through global placement, with the placed design held to the plan
ci-flow: check-floorplan check-floorplan-selftest

# Constraints and exceptions on the placed layout
early: place
	signoff run signoff/btr.toml --early $(FLOW_DIR)/place.def

clean-flow:
	rm -rf $(FLOW_DIR)
