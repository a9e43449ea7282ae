# ============================================================================
# revc.mk : revision C as a metal-only ECO on revision B
# ============================================================================

REVC_BUILD     := build/revc
REVC_SRC       := $(REVC_BUILD)/src
REVC_STAMP_DIR := $(REVC_BUILD)/stamps
REVC_REPORTS   := $(REVC_BUILD)/reports
REVC_LOGS      := $(REVC_BUILD)/logs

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

$(REVC_STAMP_DIR)/source_rtl.sha: $(REVC_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@find $(REVC_SRC)/rtl $(REVC_SRC)/constraints -type f | sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVC_SRC)/constraints/%.sdc: $(REVC_SRC)/design.json ;

REVC_SDC := $(REVC_SRC)/constraints/tsu_func.sdc

# ----------------------------------------------------------------------------
# Metal-only stage
# ----------------------------------------------------------------------------

# Revision C is wired from the spare cells of revision B's routed database
# and routed again, with no cell added, removed, moved or resized. The
# register inputs that it rewires come from the register comparison of the
# two synthesized netlists.
REVC_START  := $(ECO_BUILD)/6_final.odb
REVC_POINTS := $(REVC_BUILD)/compare/points.txt
REVC_FILES  := $(REVC_BUILD)/6_final.odb $(REVC_BUILD)/6_final.def $(REVC_BUILD)/6_final.v \
               $(REVC_BUILD)/6_final.spef

$(eval $(call content_stamp,$(REVC_STAMP_DIR)/stage,$(REVC_START) $(REVC_POINTS) $(REVC_SDC) \
                                  flow/revc.tcl flow/setup.tcl $(STAGE_REPORTS)))

.PHONY: revc

revc: $(REVC_FILES) $(REVC_BUILD)/6_final.gds

# A route with violations keeps its DEF and reports for inspection, but not
# its database, so that the stage runs again
$(REVC_FILES) &: $(REVC_STAMP_DIR)/stage.sha
	mkdir -p $(REVC_REPORTS) $(REVC_LOGS)
	RESULTS_DIR=$(REVC_BUILD) REPORTS_DIR=$(REVC_REPORTS) LOG_DIR=$(REVC_LOGS) SDC_FILE=$(REVC_SDC) \
	REVC_START=$(REVC_START) REVC_POINTS=$(REVC_POINTS) \
	    $(PNR) flow/revc.tcl > $(REVC_LOGS)/revc.log 2>&1 \
	    || { rm -f $(REVC_BUILD)/6_final.odb; tail -n 30 $(REVC_LOGS)/revc.log; exit 1; }
	cat $(REVC_REPORTS)/revc_changes.txt $(REVC_REPORTS)/revc_summary.txt $(REVC_REPORTS)/revc_clock.txt

$(eval $(call content_stamp,$(REVC_STAMP_DIR)/gds,$(REVC_BUILD)/6_final.def $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
                                  $(CELL_GDS) $(GDS_LAYER_MAP) flow/gds.py))

$(REVC_BUILD)/6_final.gds: $(REVC_STAMP_DIR)/gds.sha
	mkdir -p $(REVC_LOGS)
	$(KLAYOUT_PYTHON) flow/gds.py $(REVC_BUILD)/6_final.def $@ > $(REVC_LOGS)/6_final_gds.log 2>&1 \
	    || { tail -n 20 $(REVC_LOGS)/6_final_gds.log; exit 1; }
	cat $(REVC_LOGS)/6_final_gds.log
