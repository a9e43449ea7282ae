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

REVC_REPORTS := $(REVC_BUILD)/reports
REVC_LOGS    := $(REVC_BUILD)/logs

# Synthesis follows the digest of the copy's RTL and constraints alone, as
# for revision B
$(REVC_STAMP_DIR)/source_rtl.sha: $(REVC_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@find $(REVC_SRC)/rtl $(REVC_SRC)/constraints -type f | sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVC_SRC)/constraints/%.sdc: $(REVC_SRC)/design.json ;

REVC_SDC := $(REVC_SRC)/constraints/tsu_func.sdc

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

# ----------------------------------------------------------------------------
# Clock tree slew
# ----------------------------------------------------------------------------

# Slew at every pin of the clock trees on revision C's layout, each mode
# with the patched copy's constraints
REVC_CLOCK_SLEW := $(foreach mode,$(CLOCK_MODES),$(REVC_REPORTS)/6_final_clock_slew_$(mode).txt)

$(foreach mode,$(CLOCK_MODES),$(eval $(call content_stamp,$(REVC_STAMP_DIR)/clock_slew_$(mode), \
    $(REVC_BUILD)/6_final.odb $(REVC_BUILD)/6_final.spef $(REVC_SRC)/constraints/tsu_$(mode).sdc \
    flow/setup.tcl flow/clock_reports.tcl flow/clock_slew.tcl)))

$(REVC_REPORTS)/6_final_clock_slew_%.txt: $(REVC_STAMP_DIR)/clock_slew_%.sha
	mkdir -p $(REVC_REPORTS) $(REVC_LOGS)
	RESULTS_DIR=$(REVC_BUILD) REPORTS_DIR=$(REVC_REPORTS) LOG_DIR=$(REVC_LOGS) \
	SDC_FILE=$(REVC_SRC)/constraints/tsu_$*.sdc CLOCK_SLEW_MODE=$* CLOCK_SLEW_SPEF=$(REVC_BUILD)/6_final.spef \
	CLOCK_SLEW_REPORT=$@ $(PNR) flow/clock_slew.tcl > $(REVC_LOGS)/clock_slew_$*.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(REVC_LOGS)/clock_slew_$*.log; exit 1; }

.PHONY: revc-clock-check
revc-clock-check: $(REVC_CLOCK_SLEW)
	python3 scripts/check_clocks.py $(REVC_REPORTS)/revc_clock.txt \
	    --config signoff/tsu_revc.toml --slew $(REVC_CLOCK_SLEW)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Revision C's own checks are revision B's on its layout, netlist, clock
# report and patched RTL. The ECO check holds every cell and fill cell of
# revision B in place, and the flag on its spare's leaf and in a chain
# beside flops of its clock.
.PHONY: revc-checks check-revc

check-revc: $(REVC_BUILD)/6_final.def
	python3 scripts/check_eco.py $(ECO_BUILD)/6_final.def $(REVC_BUILD)/6_final.def \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --limit 0 --metal-only

revc-checks: revc check-revc revc-equivalence
	$(MAKE) check-floorplan CHECK_DB=$(REVC_BUILD)/6_final.odb LOG_DIR=$(REVC_LOGS)
	$(MAKE) scan-check SCAN_NETLIST=$(REVC_BUILD)/6_final.v SCAN_DIR=$(REVC_BUILD)/scan_check
	$(MAKE) reset-check RTL="$(revc_rtl)" RESET_TB=$(REVC_SRC)/tests/reset_check/reset_check_tb.sv \
	    RESET_DIR=$(REVC_BUILD)/reset_check
	$(MAKE) revc-clock-check
