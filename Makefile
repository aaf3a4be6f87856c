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
           FLOW_NETLIST=$(FLOW_NETLIST) $(if $(FLOW_KIT),BTR_LEVEL=$(BTR_LEVEL) FLOW_KIT=$(FLOW_KIT))

# The speed grade sets FLOW_KIT to the updated kit, whose files then join
# every stage's inputs.
FLOW_KIT  ?=
KIT_FILES  = $(if $(FLOW_KIT),$(addprefix $(FLOW_KIT)/,dont_use.txt setRC.tcl rcx_max.rules rcx_nom.rules rcx_min.rules))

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
	$(call run_stage,floorplan,$(SETUP_TCL) flow/scan.tcl flow/scan_swap.tcl flow/pins_release.tcl \
	    views/btr/btr.lef flow/pdn.tcl flow/floorplan.tcl $(OUTLINE_FILE) $(FLOW_NETLIST) $(SDC_FILES) $(KIT_FILES))

place: floorplan
	$(call run_stage,place,$(SETUP_TCL) flow/scan.tcl flow/scan_stitch.tcl flow/place.tcl \
	    $(FLOW_DIR)/floorplan.odb $(SDC_FILES) $(KIT_FILES))

cts: place
	$(call run_stage,cts,$(SETUP_TCL) flow/cts.tcl flow/reset_tree.tcl $(FLOW_DIR)/place.odb $(SDC_FILES) $(KIT_FILES))

route: cts
	$(call run_stage,route,$(SETUP_TCL) flow/route.tcl $(FLOW_DIR)/cts.odb $(SDC_FILES) $(KIT_FILES))

final: route
	$(call run_stage,final,$(SETUP_TCL) flow/final.tcl flow/spef_corner.py $(FLOW_DIR)/route.odb $(SDC_FILES) \
	    $(KIT_FILES))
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
# a session of its own. The timing views take one corner and one mode a
# session, the mode's constraints without driving cells, and parasitics
# extracted in that session with the rules that sign-off reads at the
# corner. The SPEF handed over is sign-off's own extraction. LEF and Liberty
# are written ahead of the sign-off run, which holds the committed copies in
# views/ to them.
LEVEL_DIR       := $(patsubst %/,%,$(dir $(FLOW_DIR)))
HANDOFF_DIR     ?= $(LEVEL_DIR)/handoff
HANDOFF_WORK    ?= $(HANDOFF_DIR)_work
SIGNOFF_DIR     ?= $(LEVEL_DIR)/signoff/btr
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TECH_LEF        := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
KIT_RULES       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_DIR       ?= views/btr
VIEW_FILES      := btr.lef $(foreach corner,$(HANDOFF_CORNERS),lib/btr_$(corner).lib)
SHIFT_VIEWS     := $(foreach corner,$(HANDOFF_CORNERS),lib/btr_shift_$(corner).lib)

# The released level keeps the func views it was released with.
FROZEN_VIEW_MODES := func

# Sign-off extracts the frozen layout with the kit's rules at every corner
# and spreads their capacitance by 12 % at the slow and fast corners.
HANDOFF_RULES      ?= $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(KIT_RULES))
HANDOFF_CAP_SCALES ?= slow_1p08V_125C=1.12 typ_1p20V_25C=1.00 fast_1p32V_m40C=0.88

# Session of OpenROAD commands with its log in the work folder; an SDC line
# that matches nothing fails it, as in the stages.
define handoff_session
	FLOW_DIR=$(2) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=$(FLOW_SDC) $(4) $(ROUTER) flow/$(1).tcl > $(2)/$(3).log 2>&1 \
	    || { tail -20 $(2)/$(3).log; echo "handoff: $(3) failed"; exit 1; }; \
	if awk '/^constraints: begin/,/^constraints: end/' $(2)/$(3).log | grep '\[WARNING STA-'; then \
	    echo "handoff: $(3) read constraints that match nothing"; exit 1; \
	fi
endef

# Abstract, mode constraints and timing views of one database:
# $(1) database, $(2) hand-off folder, $(3) work folder, $(4) rules by
# corner, $(5) target named in the banners, $(6) capacitance scale by
# corner, $(7) modes of the timing views, every mode when left out.
# The func views are lib/btr_CORNER.lib, those of another mode
# lib/btr_MODE_CORNER.lib.
define handoff_views
	@test -n "$(ROUTER)" || { echo "handoff: ROUTER is not set (tools/tools.mk)"; exit 1; }
	@test -s $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	rm -rf $(2) $(3)
	mkdir -p $(2)/spef $(2)/sdc $(2)/lib $(3)
	@$(call handoff_session,handoff_lef,$(3),handoff_lef,HANDOFF_DB=$(1) \
	    HANDOFF_LEF=$(3)/abstract_raw.lef HANDOFF_OBSTRUCTIONS=$(3)/obstructions.tsv)
	python3 flow/handoff.py abstract --raw $(3)/abstract_raw.lef --obstructions $(3)/obstructions.tsv \
	    --tech-lef $(TECH_LEF) --generator '$(5)' --out $(2)/btr.lef
	@for mode in $(HANDOFF_MODES); do \
	    echo "handoff: constraints of mode $$mode"; \
	    $(call handoff_session,handoff_sdc,$(3),handoff_sdc_$$mode,HANDOFF_DB=$(1) HANDOFF_MODE=$$mode \
	        HANDOFF_SDC=$(2)/sdc/btr_$$mode.sdc); \
	done
	@for mode in $(or $(7),$(HANDOFF_MODES)); do \
	    test -s $(2)/sdc/btr_$$mode.sdc || { echo "handoff: no constraints of mode $$mode"; exit 1; }; \
	    view=btr; test $$mode = func || view=btr_$$mode; \
	    grep -v '^set_driving_cell' $(2)/sdc/btr_$$mode.sdc > $(2)/lib/$${view}_view.sdc; \
	    for corner in $(HANDOFF_CORNERS); do \
	        rules=$$(echo $(4) | tr ' ' '\n' | sed -n "s|^$$corner=||p"); \
	        scale=$$(echo $(6) | tr ' ' '\n' | sed -n "s|^$$corner=||p"); \
	        test -s "$$rules" || { echo "handoff: no extraction rules for $$corner"; exit 1; }; \
	        test -n "$$scale" || { echo "handoff: no capacitance scale for $$corner"; exit 1; }; \
	        echo "handoff: $$mode timing view at $$corner, extracted with $$rules, capacitance x $$scale"; \
	        $(call handoff_session,handoff_lib,$(3),handoff_lib_$${mode}_$$corner,HANDOFF_DB=$(1) \
	            HANDOFF_CORNER=$$corner HANDOFF_RULES=$$rules HANDOFF_CAP_SCALE=$$scale \
	            HANDOFF_SPEF=$(3)/$${view}_$$corner.spef HANDOFF_VIEW_SDC=$(2)/lib/$${view}_view.sdc \
	            HANDOFF_LIBRARY=$${view}_$$corner HANDOFF_LIB=$(3)/$${view}_$$corner.lib); \
	        python3 flow/handoff.py liberty --raw $(3)/$${view}_$$corner.lib --mode $$mode --generator '$(5)' \
	            --out $(2)/lib/$${view}_$$corner.lib || exit 1; \
	    done; \
	done
endef

.PHONY: handoff-views views check-views check-views-selftest check-views-repeat

handoff-views: final
	$(call handoff_views,$(FLOW_DIR)/final.odb,$(HANDOFF_DIR),$(HANDOFF_WORK),$(HANDOFF_RULES),make handoff,$(HANDOFF_CAP_SCALES),$(FROZEN_VIEW_MODES))

handoff: handoff-views
	cp $(FLOW_DIR)/btr.gds $(FLOW_DIR)/btr.v $(FLOW_DIR)/scan_chains.tsv $(HANDOFF_DIR)/
	python3 flow/handoff.py parasitics --layout $(FLOW_DIR)/final.def --signoff-dir $(SIGNOFF_DIR) \
	    --own-dir $(HANDOFF_WORK) --out $(HANDOFF_DIR)
	python3 flow/handoff.py manifest --database $(FLOW_DIR) --generator handoff --modes $(FROZEN_VIEW_MODES) \
	    --out $(HANDOFF_DIR)

# Commit-ready copies of the views that sign-off holds to the rebuilt ones
views: handoff-views handoff-eco-views
	@for file in $(VIEW_FILES); do \
	    mkdir -p $$(dirname $(VIEWS_DIR)/$$file); \
	    cp $(HANDOFF_DIR)/$$file $(VIEWS_DIR)/$$file; \
	done
	@for file in $(ECO_VIEW_FILES); do \
	    mkdir -p $$(dirname $(ECO_VIEWS_DIR)/$$file); \
	    cp $(ECO_HANDOFF_DIR)/$$file $(ECO_VIEWS_DIR)/$$file; \
	done
	@echo "views: copied into $(VIEWS_DIR) and $(ECO_VIEWS_DIR)"

# The committed copies against the views last built, as sign-off compares them
check-views:
	python3 flow/handoff.py compare $(VIEWS_DIR) $(HANDOFF_DIR) $(VIEW_FILES)
	python3 flow/handoff.py compare $(ECO_VIEWS_DIR) $(ECO_HANDOFF_DIR) $(ECO_VIEW_FILES)

# The comparison must reject a timing figure moved by 2 % and an abstract
# that differs by one character.
check-views-selftest:
	@test -s $(VIEWS_DIR)/btr.lef || { echo "check-views-selftest: no $(VIEWS_DIR)/btr.lef"; exit 1; }
	@rm -rf $(HANDOFF_WORK)/views_broken && mkdir -p $(HANDOFF_WORK)/views_broken/lib
	@sed '0,/RECT  0.000 0.000/s//RECT  0.000 0.001/' $(VIEWS_DIR)/btr.lef > $(HANDOFF_WORK)/views_broken/btr.lef
	@awk '!done && /values\("[0-9]/ { match($$0, /[0-9][0-9.]*/); \
	    $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) * 1.02 + 0.01) substr($$0, RSTART + RLENGTH); done = 1 } \
	    { print }' $(VIEWS_DIR)/lib/btr_slow_1p08V_125C.lib > $(HANDOFF_WORK)/views_broken/lib/btr_slow_1p08V_125C.lib
	@python3 flow/handoff.py compare $(VIEWS_DIR) $(HANDOFF_WORK)/views_broken btr.lef lib/btr_slow_1p08V_125C.lib \
	    > $(HANDOFF_WORK)/views_selftest.log 2>&1; status=$$?; \
	    cat $(HANDOFF_WORK)/views_selftest.log; \
	    if [ $$status -eq 0 ]; then echo "check-views: passed changed views"; exit 1; fi; \
	    for fault in 'btr.lef differs' 'btr_slow_1p08V_125C.lib: 1 figures differ'; do \
	        grep -q "FAIL.*$$fault" $(HANDOFF_WORK)/views_selftest.log \
	            || { echo "check-views: missed the planted fault '$$fault'"; exit 1; }; \
	    done; \
	    echo "check-views: changed views rejected with both planted faults"

# The views built a second time from the same databases must agree with
# the first build.
check-views-repeat:
	$(call handoff_views,$(FLOW_DIR)/final.odb,$(HANDOFF_DIR)_repeat,$(HANDOFF_WORK)_repeat,$(HANDOFF_RULES),make handoff,$(HANDOFF_CAP_SCALES),$(FROZEN_VIEW_MODES))
	$(call handoff_views,$(ECO_DIR)/eco.odb,$(ECO_HANDOFF_DIR)_repeat,$(ECO_HANDOFF_WORK)_repeat,$(ECO_HANDOFF_RULES),make handoff-eco,$(ECO_HANDOFF_CAP_SCALES))
	python3 flow/handoff.py changes --list $(ECO_DIR)/eco_changes.txt --generator 'make handoff-eco' \
	    --out $(ECO_HANDOFF_DIR)_repeat/eco_changes.txt
	python3 flow/handoff.py compare $(HANDOFF_DIR) $(HANDOFF_DIR)_repeat $(VIEW_FILES)
	python3 flow/handoff.py compare $(ECO_HANDOFF_DIR) $(ECO_HANDOFF_DIR)_repeat $(ECO_VIEW_FILES)

# The abstract check must reject a pin moved off its edge, a supply pin put
# on Metal5, an obstruction in the keep-out and an opening outside it.
check-abstract-selftest:
	@test -s $(HANDOFF_DIR)/btr.lef || { echo "check-abstract-selftest: no $(HANDOFF_DIR)/btr.lef (make handoff)"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@awk 'BEGIN { pin = ""; moved = 0; layer = "" } \
	    /^  PIN / { pin = $$2 } \
	    pin == "chn_valid" && /^ *RECT / && !moved { $$2 = 500; $$4 = 500.2; moved = 1 } \
	    pin == "VDD" && /LAYER TopMetal1/ { sub("TopMetal1", "Metal5") } \
	    /^  OBS/ { pin = "" } \
	    /^    LAYER / { layer = $$2; first = 1 } \
	    layer == "Metal2" && /^ *RECT / && first { first = 0; next } \
	    { print } \
	    layer == "Metal3" && /^    LAYER / { print "     RECT  1800.000 1200.000 1900.000 1300.000 ;" }' \
	    $(HANDOFF_DIR)/btr.lef > $(HANDOFF_WORK)/abstract_broken.lef
	@python3 flow/handoff.py check-abstract $(HANDOFF_WORK)/abstract_broken.lef \
	    --obstructions $(HANDOFF_WORK)/obstructions.tsv --tech-lef $(TECH_LEF) \
	    > $(HANDOFF_WORK)/abstract_selftest.log 2>&1; status=$$?; \
	    cat $(HANDOFF_WORK)/abstract_selftest.log; \
	    if [ $$status -eq 0 ]; then echo "check-abstract: passed a broken abstract"; exit 1; fi; \
	    for fault in 'chn_valid on the inside edge' 'supply pin VDD has shapes off TopMetal1' \
	                 'Metal3 obstructs .* of the keep-out' 'Metal2 leaves .* open outside the keep-out'; do \
	        grep -q "FAIL.*$$fault" $(HANDOFF_WORK)/abstract_selftest.log \
	            || { echo "check-abstract: missed the planted fault '$$fault'"; exit 1; }; \
	    done; \
	    echo "check-abstract: broken abstract rejected with all four planted faults"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# From the sources up: netlist, layout to GDS and hand-off views, then the
# sign-off run and the project's own checks. The checks run whatever the
# sign-off verdict, and the verdict is read from its report afterwards.
SIGNOFF_CONFIG ?= signoff/btr.toml
SIGNOFF_CORES  ?= 6
SIGNOFF_ARGS   ?=
SIGNOFF_PROOFS ?= check-mutant-proofs check-mutant-proofs-fail

# The ECO level follows on the frozen database, the speed grade and the
# power derivative in their own folders, the functional ECO on the ECO
# database and the metal-only ECO on the functional ECO's, whatever the
# frozen verdict, and the hand-off views of every
# level are written again with sign-off's parasitics.
signoff: handoff-views ingest-bench
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR) -D syn=$(SYNTH_DIR) -D flow=$(FLOW_DIR) \
	    -D handoff=$(HANDOFF_DIR) $(SIGNOFF_ARGS)
	@status=0; \
	for step in check-floorplan check-floorplan-selftest own-checks check-paths check-paths-fail; do \
	    $(MAKE) --no-print-directory $$step FLOW_DIR=$(FLOW_DIR) SYNTH_DIR=$(SYNTH_DIR) CHECKS_DIR=$(LEVEL_DIR)/checks \
	        PATHS_SIGNOFF=$(SIGNOFF_DIR) || { status=1; echo "signoff: FAIL: $$step"; }; \
	done; \
	$(MAKE) --no-print-directory signoff-eco FLOW_DIR=$(FLOW_DIR) SYNTH_DIR=$(SYNTH_DIR) \
	    ECO_SIGNOFF_ARGS='$(SIGNOFF_ARGS)' || { status=1; echo "signoff: FAIL: signoff-eco"; }; \
	$(MAKE) --no-print-directory signoff-150 GRADE_SIGNOFF_ARGS='$(SIGNOFF_ARGS)' \
	    || { status=1; echo "signoff: FAIL: signoff-150"; }; \
	$(MAKE) --no-print-directory signoff-lp LP_SIGNOFF_ARGS='$(SIGNOFF_ARGS)' \
	    || { status=1; echo "signoff: FAIL: signoff-lp"; }; \
	$(MAKE) --no-print-directory signoff-fe FE_SIGNOFF_ARGS='$(SIGNOFF_ARGS)' \
	    || { status=1; echo "signoff: FAIL: signoff-fe"; }; \
	$(MAKE) --no-print-directory signoff-mo MO_SIGNOFF_ARGS='$(SIGNOFF_ARGS)' \
	    || { status=1; echo "signoff: FAIL: signoff-mo"; }; \
	for step in own-checks-eco handoff handoff-eco check-abstract-selftest check-handoff check-handoff-selftest \
	            check-lanes check-scripts-fail check-lockstep check-lockstep-fail check-ingest-cases check-ingest-cases-fail \
	            power-report power-report-lp power-report-fail \
	            $(SIGNOFF_PROOFS); do \
	    $(MAKE) --no-print-directory $$step FLOW_DIR=$(FLOW_DIR) SYNTH_DIR=$(SYNTH_DIR) CHECKS_DIR=$(LEVEL_DIR)/checks \
	        || { status=1; echo "signoff: FAIL: $$step"; }; \
	done; \
	for report in $(SIGNOFF_DIR)/report.json $(ECO_SIGNOFF_OUT)/report.json $(GRADE_SIGNOFF_OUT)/report.json \
	              $(LP_SIGNOFF_OUT)/report.json $(FE_SIGNOFF_OUT)/report.json $(MO_SIGNOFF_OUT)/report.json; do \
	    python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
	        print("signoff: " + sys.argv[1] + " verdict " + verdict); sys.exit(verdict != "PASS")' $$report \
	        || status=1; \
	done; \
	test $$status -eq 0 && echo "signoff: every level and project check passed"; \
	exit $$status

# The kit-update ECO defines its own sign-off in flow/eco.mk.
-include flow/eco.mk

# The 150 MHz speed grade builds in its own folder in flow/grade.mk.
include flow/grade.mk

# The power derivative builds from its patched RTL in flow/lp.mk, with its
# lock-step comparison and power report.
include flow/lp.mk

# The functional ECO builds on the btr_eco database in flow/fe.mk.
include flow/fe.mk

# The metal-only ECO builds on the btr_fe database in flow/mo.mk.
include flow/mo.mk
-include scripts/lockstep.mk
include scripts/lockstep_fe.mk
include scripts/lockstep_mo.mk
include scripts/ingest_cases.mk
-include scripts/power.mk

# The decap cells' DRC run on copies of the released routed database
include scripts/decap.mk

# The released levels of this build compared with another build
include scripts/compare.mk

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
