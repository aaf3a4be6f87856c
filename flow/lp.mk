# ==============================================================================
# lp.mk : the power derivative btr_lp (make include)
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
LP_DIR      ?= build/btr_lp
LP_RTL_DIR  := $(LP_DIR)/rtl
LP_PATCHES  := $(sort $(wildcard eco/btr_lp/*.patch))
LP_RTL_FILES = $(addprefix $(LP_RTL_DIR)/,$(notdir $(RTL_FILES)))

.PHONY: lp-rtl

# ------------------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------------------
# The frozen RTL stays as released. Its copy in LP_RTL_DIR takes every patch
# of eco/btr_lp, one a unit, with no fuzz; a file is rewritten only when its
# content changes.
lp-rtl:
	@test -n "$(LP_PATCHES)" || { echo "lp-rtl: no patch in eco/btr_lp"; exit 1; }
	@rm -rf $(LP_RTL_DIR).new && mkdir -p $(LP_RTL_DIR).new $(LP_RTL_DIR)
	@cp $(RTL_FILES) $(LP_RTL_DIR).new/
	@for patch in $(LP_PATCHES); do \
	    patch -s -p2 --fuzz=0 --no-backup-if-mismatch -d $(LP_RTL_DIR).new < $$patch \
	        || { echo "lp-rtl: $$patch does not apply"; exit 1; }; \
	done
	@for file in $(notdir $(RTL_FILES)); do \
	    cmp -s $(LP_RTL_DIR).new/$$file $(LP_RTL_DIR)/$$file || cp $(LP_RTL_DIR).new/$$file $(LP_RTL_DIR)/$$file; \
	done
	@rm -rf $(LP_RTL_DIR).new
	@echo "lp-rtl: $(words $(LP_PATCHES)) patches applied in $(LP_RTL_DIR)"
