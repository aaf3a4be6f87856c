# ==============================================================================
# Makefile : synthesis, layout, hand-off views and sign-off of btr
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
OUTLINE_FILE := $(wildcard flow/outline.tcl)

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
include scripts/ci.mk

.PHONY: all floorplan place cts route final gds picture ci-flow check-floorplan \
        check-floorplan-selftest early clean-flow freeze-outline handoff check-abstract-selftest \
        signoff signoff-eco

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
	    flow/floorplan.tcl $(OUTLINE_FILE) $(FLOW_NETLIST) $(SDC_FILES))

place: floorplan
	$(call run_stage,place,$(SETUP_TCL) flow/scan.tcl flow/scan_stitch.tcl flow/pins.tcl flow/place.tcl \
	    $(FLOW_DIR)/floorplan.odb $(SDC_FILES))

cts: place
	$(call run_stage,cts,$(SETUP_TCL) flow/cts.tcl $(FLOW_DIR)/place.odb $(SDC_FILES))

route: cts
	$(call run_stage,route,$(SETUP_TCL) flow/route.tcl $(FLOW_DIR)/cts.odb $(SDC_FILES))

final: route
	$(call run_stage,final,$(SETUP_TCL) flow/final.tcl flow/spef_corner.py $(FLOW_DIR)/route.odb $(SDC_FILES))
	@$(MAKE) --no-print-directory gds

# ------------------------------------------------------------------------------
# Outline freeze
# ------------------------------------------------------------------------------
# Once flow/outline.tcl is committed, the floorplan takes the outline,
# keep-out and SRAM places from it rather than from the netlist's area. The
# target writes it from the current floorplan; remove the file first to
# freeze a new outline.

freeze-outline: floorplan
	@test -n "$(ROUTER)" || { echo "freeze-outline: ROUTER is not set (tools/tools.mk)"; exit 1; }
	@$(FLOW_ENV) OUTLINE_FILE=flow/outline.tcl $(ROUTER) flow/freeze_outline.tcl > $(FLOW_DIR)/freeze_outline.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/freeze_outline.log; echo "freeze-outline: failed"; exit 1; }
	@sed -n '/^set frozen/,$$p' flow/outline.tcl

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
# Hand-off views
# ------------------------------------------------------------------------------
# The views of the block for the chip, each written from the final layout in
# a session of its own. The timing views take one corner a session and the
# functional constraints without driving cells.
LEVEL_DIR       := $(patsubst %/,%,$(dir $(FLOW_DIR)))
HANDOFF_DIR     ?= $(LEVEL_DIR)/handoff
SIGNOFF_DIR     ?= $(LEVEL_DIR)/signoff/btr
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TECH_LEF        := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Session of OpenROAD commands with its log in the flow folder; an SDC line
# that matches nothing fails it, as in the stages.
define handoff_session
	$(FLOW_ENV) $(3) $(ROUTER) flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$(2).log; echo "handoff: $(2) failed"; exit 1; }; \
	if awk '/^constraints: begin/,/^constraints: end/' $(FLOW_DIR)/$(2).log | grep '\[WARNING STA-'; then \
	    echo "handoff: $(2) read constraints that match nothing"; exit 1; \
	fi
endef

handoff: final
	@test -n "$(ROUTER)" || { echo "handoff: ROUTER is not set (tools/tools.mk)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/lib
	cp $(FLOW_DIR)/btr.gds $(FLOW_DIR)/btr.v $(FLOW_DIR)/scan_chains.tsv $(HANDOFF_DIR)/
	python3 flow/handoff.py parasitics --flow-dir $(FLOW_DIR) --signoff-dir $(SIGNOFF_DIR) --out $(HANDOFF_DIR)
	@$(call handoff_session,handoff_lef,handoff_lef,HANDOFF_LEF=$(FLOW_DIR)/abstract_raw.lef)
	python3 flow/handoff.py abstract --raw $(FLOW_DIR)/abstract_raw.lef --tech-lef $(TECH_LEF) \
	    --out $(HANDOFF_DIR)/btr.lef
	@for mode in $(HANDOFF_MODES); do \
	    echo "handoff: constraints of mode $$mode"; \
	    $(call handoff_session,handoff_sdc,handoff_sdc_$$mode,HANDOFF_MODE=$$mode \
	        HANDOFF_SDC=$(HANDOFF_DIR)/sdc/btr_$$mode.sdc); \
	done
	grep -v '^set_driving_cell' $(HANDOFF_DIR)/sdc/btr_func.sdc > $(HANDOFF_DIR)/lib/btr_view.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: timing view at $$corner"; \
	    $(call handoff_session,handoff_lib,handoff_lib_$$corner,HANDOFF_CORNER=$$corner \
	        HANDOFF_SPEF=$(HANDOFF_DIR)/spef/btr_$$corner.spef HANDOFF_VIEW_SDC=$(HANDOFF_DIR)/lib/btr_view.sdc \
	        HANDOFF_LIB=$(HANDOFF_DIR)/lib/btr_$$corner.lib); \
	done
	python3 flow/handoff.py manifest --flow-dir $(FLOW_DIR) --out $(HANDOFF_DIR)

# The abstract check must reject a pin moved off its edge and a supply pin
# put on Metal5.
check-abstract-selftest:
	@test -s $(HANDOFF_DIR)/btr.lef || { echo "check-abstract-selftest: no $(HANDOFF_DIR)/btr.lef (make handoff)"; exit 1; }
	@mkdir -p $(FLOW_DIR)/reports
	@awk 'BEGIN { pin = ""; moved = 0 } \
	    /^  PIN / { pin = $$2 } \
	    pin == "chn_valid" && /^ *RECT / && !moved { $$2 = 500; $$4 = 500.2; moved = 1 } \
	    pin == "VDD" && /LAYER TopMetal1/ { sub("TopMetal1", "Metal5") } \
	    { print }' $(HANDOFF_DIR)/btr.lef > $(FLOW_DIR)/reports/abstract_broken.lef
	@python3 flow/handoff.py check-abstract $(FLOW_DIR)/reports/abstract_broken.lef \
	    > $(FLOW_DIR)/reports/abstract_selftest.log 2>&1; status=$$?; \
	    cat $(FLOW_DIR)/reports/abstract_selftest.log; \
	    if [ $$status -eq 0 ]; then echo "check-abstract: passed a broken abstract"; exit 1; fi; \
	    for fault in 'chn_valid on the inside edge' 'supply pin VDD has shapes off TopMetal1'; do \
	        grep -q "FAIL.*$$fault" $(FLOW_DIR)/reports/abstract_selftest.log \
	            || { echo "check-abstract: missed the planted fault '$$fault'"; exit 1; }; \
	    done; \
	    echo "check-abstract: broken abstract rejected with both planted faults"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# From the sources up: netlist, layout to GDS and hand-off views, then the
# sign-off run and the project's own checks. The checks run whatever the
# sign-off verdict, and the verdict is read from its report afterwards.
SIGNOFF_CONFIG ?= signoff/btr.toml
SIGNOFF_CORES  ?= 6

# The ECO level follows on the frozen database, whatever the frozen verdict,
# and the hand-off views of both are written again with sign-off's parasitics.
signoff: handoff
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR) -D syn=$(SYNTH_DIR) -D flow=$(FLOW_DIR)
	@status=0; \
	$(MAKE) --no-print-directory own-checks FLOW_DIR=$(FLOW_DIR) SYNTH_DIR=$(SYNTH_DIR) CHECKS_DIR=$(LEVEL_DIR)/checks \
	    || status=1; \
	$(MAKE) --no-print-directory signoff-eco FLOW_DIR=$(FLOW_DIR) SYNTH_DIR=$(SYNTH_DIR) || status=1; \
	$(MAKE) --no-print-directory handoff handoff-eco FLOW_DIR=$(FLOW_DIR) SYNTH_DIR=$(SYNTH_DIR) || status=1; \
	python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
	    print("signoff: frozen verdict " + verdict); sys.exit(verdict not in ("PASS", "OPEN"))' $(SIGNOFF_DIR)/report.json \
	    || status=1; \
	exit $$status

# The kit-update ECO defines its own sign-off in flow/eco.mk.
-include flow/eco.mk

ifeq ($(wildcard flow/eco.mk),)
signoff-eco:
	@echo "signoff-eco: flow/eco.mk is missing, so the ECO levels are not defined"; exit 1
endif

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
