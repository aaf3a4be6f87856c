# ==============================================================================
# decap.mk : decap cells against the kit's Metal1 rules (make include)
# ==============================================================================

# DECAP_SOURCE holds a finished build of btr (route.odb and btr.gds), which
# is copied and never written.
DECAP_SOURCE  ?= $(FLOW_DIR)
DECAP_DIR     ?= build/decap
DECAP_THREADS ?= 4
DECAP_TABLES  ?= metal1 via1 cont activ gatpoly nwell psd
DECAP_DRC     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DECAP_ORDERS  := after_route blind_fill before_route inserted

.PHONY: decap-drc $(addprefix decap-layout-,$(DECAP_ORDERS)) \
        $(addprefix decap-drc-,reference $(DECAP_ORDERS))

decap-drc: decap-drc-reference $(addprefix decap-drc-,$(DECAP_ORDERS))
	@for layout in reference $(DECAP_ORDERS); do \
	    printf '%-14s ' $$layout; grep '^M1.b ' $(DECAP_DIR)/$$layout/markers.txt; \
	done

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
# after_route fills the routed database with decap cells, blind_fill does
# the same with OpenROAD's filler placement on the routed DEF, and
# before_route and inserted place them and route the signal nets again.
decap_tool  = $(if $(filter blind_fill,$*),$(OPENROAD),$(ROUTER))
decap_input = $(if $(filter blind_fill,$*),route.def,route.odb)

$(addprefix decap-layout-,$(DECAP_ORDERS)): decap-layout-%:
	@test -n "$(decap_tool)" || { echo "decap: ROUTER or OPENROAD is not set"; exit 1; }
	@test -s $(DECAP_SOURCE)/$(decap_input) || { echo "decap: no $(DECAP_SOURCE)/$(decap_input)"; exit 1; }
	rm -rf $(DECAP_DIR)/$*
	mkdir -p $(DECAP_DIR)/$*
	cp $(DECAP_SOURCE)/$(decap_input) $(DECAP_DIR)/$*/$(decap_input)
	FLOW_DIR=$(DECAP_DIR)/$* FLOW_THREADS=$(DECAP_THREADS) FLOW_SDC=$(FLOW_SDC) DECAP_ORDER=$* \
	    $(decap_tool) scripts/decap_drc.tcl > $(DECAP_DIR)/$*/decap_drc.log 2>&1 \
	    || { tail -20 $(DECAP_DIR)/$*/decap_drc.log; echo "decap: $* layout failed"; exit 1; }
	@grep '^decap_drc: ' $(DECAP_DIR)/$*/decap_drc.log
	@$(MAKE) --no-print-directory gds FLOW_DIR=$(DECAP_DIR)/$*

# ------------------------------------------------------------------------------
# DRC
# ------------------------------------------------------------------------------
# The deck's exit status only tells whether markers were found, so the
# marker count checks that every table ran to its end.
define decap_drc
	@test -s $(1) || { echo "decap: no $(1)"; exit 1; }
	rm -rf $(2)/drc
	mkdir -p $(2)
	python3 $(DECAP_DRC) --path=$(1) --topcell=btr $(addprefix --table=,$(DECAP_TABLES)) \
	    --mp=$(DECAP_THREADS) --density_thr=1 --run_dir=$(abspath $(2))/drc > $(2)/drc.log 2>&1 \
	    || echo 'decap: the deck found markers or stopped, see $(2)/drc.log'
	python3 scripts/decap_drc.py --gds $(1) --drc-dir $(2)/drc --tables "$(DECAP_TABLES)" > $(2)/markers.txt \
	    || { cat $(2)/markers.txt; exit 1; }
	@sed -n '/^rule /,/^total /p' $(2)/markers.txt
endef

decap-drc-reference:
	$(call decap_drc,$(DECAP_SOURCE)/btr.gds,$(DECAP_DIR)/reference)

$(addprefix decap-drc-,$(DECAP_ORDERS)): decap-drc-%: decap-layout-%
	$(call decap_drc,$(DECAP_DIR)/$*/btr.gds,$(DECAP_DIR)/$*)
