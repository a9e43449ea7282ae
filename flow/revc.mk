# ============================================================================
# revc.mk : revision C, a metal-only ECO on revision B's database
# ============================================================================

REVC_BUILD     := build/revc
REVC_SRC       := $(REVC_BUILD)/src
REVC_STAMP_DIR := $(REVC_BUILD)/stamps

# Revision B's patches, then revision C's, apply in this order to a copy of
# the same sources as revision B's
REVC_PATCHES   := $(ECO_PATCHES) eco/0003-taken-flag.patch eco/0004-bench-taken.patch

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(REVC_STAMP_DIR)/source,$(ECO_SOURCES) $(REVC_PATCHES) flow/eco_design.py))

.PHONY: revc-source
revc-source: $(REVC_SRC)/design.json

# The copy's design file names the copy's own files, as revision B's does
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
# Metal-only ECO stage
# ----------------------------------------------------------------------------

# Revision C's layout rules, on revision B's routed database in $(ECO_BUILD)
