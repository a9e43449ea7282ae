# ============================================================================
# revc.mk : revision C as a metal-only ECO on revision B
# ============================================================================

REVC_BUILD     := build/revc
REVC_SRC       := $(REVC_BUILD)/src
REVC_STAMP_DIR := $(REVC_BUILD)/stamps

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Revision C's copy takes revision B's two patches and its own two
REVC_PATCHES ?= eco/0001-held-threshold.patch eco/0002-bench-threshold.patch \
                eco/0003-taken-flag.patch eco/0004-bench-taken.patch

$(eval $(call content_stamp,$(REVC_STAMP_DIR)/source,$(ECO_SOURCES) $(REVC_PATCHES) flow/eco_design.py))

.PHONY: revc-source
revc-source: $(REVC_SRC)/design.json

$(REVC_SRC)/design.json: $(REVC_STAMP_DIR)/source.sha
	rm -rf $(REVC_SRC)
	mkdir -p $(REVC_SRC)
	tar cf - $(ECO_SOURCES) | tar xf - -C $(REVC_SRC)
	@for patch in $(REVC_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 --batch --forward --silent -d $(REVC_SRC) < $$patch || exit 1; \
	done
	python3 flow/eco_design.py $@

# ----------------------------------------------------------------------------
# Metal-only stage
# ----------------------------------------------------------------------------
