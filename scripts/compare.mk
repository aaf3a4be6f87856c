# compare.mk : the released levels of this build against another build
#
#   make compare-build REFERENCE_BUILD=/path/to/other/build [COMPARE_BUILD=build]
#
# compares the netlists and DEFs of btr, btr_eco, btr_150, btr_lp and btr_fe byte for byte
# (sha256) and their GDS files record by record with the merge dates cleared
# (scripts/gds_compare.py). A file missing on either side fails.

COMPARE_BUILD   ?= build
REFERENCE_BUILD ?=
COMPARE_BYTES = syn/synth.v flow/place.def flow/final.def flow/btr.v eco/eco.def eco/btr.v \
                btr_150/syn/synth.v btr_150/flow/place.def btr_150/flow/final.def btr_150/flow/btr.v \
                btr_lp/syn/synth.v btr_lp/flow/place.def btr_lp/flow/final.def btr_lp/flow/btr.v \
                btr_fe/syn/synth.v btr_fe/eco/place.def btr_fe/eco/fe.def btr_fe/eco/btr.v
COMPARE_GDS   = flow/btr.gds eco/btr.gds btr_150/flow/btr.gds btr_lp/flow/btr.gds btr_fe/eco/btr.gds

.PHONY: compare-build
compare-build:
	@test -n "$(REFERENCE_BUILD)" || { echo "compare-build: set REFERENCE_BUILD to the other build folder"; exit 1; }
	@status=0; \
	for file in $(COMPARE_BYTES); do \
	    if [ ! -f "$(COMPARE_BUILD)/$$file" ] || [ ! -f "$(REFERENCE_BUILD)/$$file" ]; then \
	        echo "compare-build: FAIL: $$file missing"; status=1; \
	    elif [ "$$(sha256sum < $(COMPARE_BUILD)/$$file)" = "$$(sha256sum < $(REFERENCE_BUILD)/$$file)" ]; then \
	        echo "compare-build: equal: $$file $$(sha256sum < $(COMPARE_BUILD)/$$file | cut -c1-16)"; \
	    else echo "compare-build: FAIL: $$file differs"; status=1; fi; \
	done; \
	for file in $(COMPARE_GDS); do \
	    printf "%s: " "$$file"; \
	    python3 scripts/gds_compare.py $(REFERENCE_BUILD)/$$file $(COMPARE_BUILD)/$$file || status=1; \
	done; \
	test $$status -eq 0 && echo "compare-build: every file equal"; exit $$status
