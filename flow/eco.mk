# ============================================================================
# eco.mk : revision B as an ECO on revision A's routed database
# ============================================================================

ECO_SRC       := $(ECO_BUILD)/src
ECO_STAMP_DIR := $(ECO_BUILD)/stamps
ECO_REPORTS   := $(ECO_BUILD)/reports
ECO_LOGS      := $(ECO_BUILD)/logs

# Revision B's patches apply, in this order, to a copy of these. Later
# revisions' patches in eco/ are not revision B's, and revision E's own
# constraints join only its copy.
ECO_PATCHES   := eco/0001-held-threshold.patch eco/0002-bench-threshold.patch
ECO_TREE      := rtl tb tests constraints model design.json
ECO_SOURCES   := $(filter-out constraints/tsu_reve_%,$(shell git ls-files $(ECO_TREE)))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(ECO_STAMP_DIR)/source,$(ECO_SOURCES) $(ECO_PATCHES) flow/eco_design.py))

.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

# The copy's design file is rewritten to name the copy's own files, since
# sign-off reads every path from the project's root
$(ECO_SRC)/design.json: $(ECO_STAMP_DIR)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 --batch --forward --silent -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 flow/eco_design.py $@

# The copy is laid anew whenever a source or patch changes, so synthesis
# follows the digest of what it reads, the RTL and the constraints
$(ECO_STAMP_DIR)/source_rtl.sha: $(ECO_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@find $(ECO_SRC)/rtl $(ECO_SRC)/constraints -type f | sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/constraints/%.sdc: $(ECO_SRC)/design.json ;

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

ECO_PATCH := $(ECO_BUILD)/patch.tcl

# The register inputs that differ come from the register comparison of the
# two synthesized netlists. Their new cones are copied from revision B's
# netlist, taking every signal that the layout already has.
$(eval $(call content_stamp,$(ECO_STAMP_DIR)/cones,$(BUILD)/synth.v $(ECO_BUILD)/synth.v \
                                  $(RESULTS_DIR)/6_final.v $(ECO_COMPARE_DIR)/points.txt flow/eco_cones.py))

.PHONY: eco-patch
eco-patch: $(ECO_PATCH)

$(ECO_PATCH): $(ECO_STAMP_DIR)/cones.sha
	mkdir -p $(ECO_REPORTS)
	python3 flow/eco_cones.py patch --start-synth $(BUILD)/synth.v --synth $(ECO_BUILD)/synth.v \
	    --start-netlist $(RESULTS_DIR)/6_final.v --points $(ECO_COMPARE_DIR)/points.txt --liberty $(LIB_FILES) \
	    --patch $@.new --report $(ECO_REPORTS)/eco_cones.txt
	mv $@.new $@

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# Spare cells of revision A that a new cell may take, and how far from the
# cell's wanted place (um)
ECO_SPARE_REACH   := 25

# Start instances that the ECO may move or resize in all
ECO_CHANGE_LIMIT  := 300

ECO_FILES := $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v \
             $(ECO_BUILD)/6_final.spef

$(eval $(call content_stamp,$(ECO_STAMP_DIR)/eco,$(RESULTS_DIR)/6_final.odb $(ECO_PATCH) $(ECO_SDC) \
                                  flow/eco.tcl flow/setup.tcl flow/eco.mk $(STAGE_REPORTS)))

.PHONY: eco

eco: $(ECO_FILES) $(ECO_BUILD)/6_final.gds

# A route with violations keeps its DEF and reports for inspection, but not
# its database, so that the stage runs again
$(ECO_FILES) &: $(ECO_STAMP_DIR)/eco.sha
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS) SDC_FILE=$(ECO_SDC) \
	ECO_START=$(RESULTS_DIR)/6_final.odb ECO_PATCH=$(ECO_PATCH) \
	ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_CHANGE_LIMIT=$(ECO_CHANGE_LIMIT) \
	    $(PNR) flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	    || { rm -f $(ECO_BUILD)/6_final.odb; tail -n 30 $(ECO_LOGS)/eco.log; exit 1; }
	cat $(ECO_REPORTS)/eco_changes.txt $(ECO_REPORTS)/eco_summary.txt $(ECO_REPORTS)/eco_clock.txt

$(eval $(call content_stamp,$(ECO_STAMP_DIR)/gds,$(ECO_BUILD)/6_final.def $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
                                  $(CELL_GDS) $(GDS_LAYER_MAP) flow/gds.py))

$(ECO_BUILD)/6_final.gds: $(ECO_STAMP_DIR)/gds.sha
	mkdir -p $(ECO_LOGS)
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO_BUILD)/6_final.def $@ > $(ECO_LOGS)/6_final_gds.log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/6_final_gds.log; exit 1; }
	cat $(ECO_LOGS)/6_final_gds.log

# ----------------------------------------------------------------------------
# Clock tree slew
# ----------------------------------------------------------------------------

# Slew at every pin of the clock trees on revision B's layout, each mode
# with the patched copy's constraints, as for revision A
ECO_CLOCK_SLEW := $(foreach mode,$(CLOCK_MODES),$(ECO_REPORTS)/6_final_clock_slew_$(mode).txt)

$(foreach mode,$(CLOCK_MODES),$(eval $(call content_stamp,$(ECO_STAMP_DIR)/clock_slew_$(mode), \
    $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(ECO_SRC)/constraints/tsu_$(mode).sdc \
    flow/setup.tcl flow/clock_reports.tcl flow/clock_slew.tcl)))

$(ECO_REPORTS)/6_final_clock_slew_%.txt: $(ECO_STAMP_DIR)/clock_slew_%.sha
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS) \
	SDC_FILE=$(ECO_SRC)/constraints/tsu_$*.sdc CLOCK_SLEW_MODE=$* CLOCK_SLEW_SPEF=$(ECO_BUILD)/6_final.spef \
	CLOCK_SLEW_REPORT=$@ $(PNR) flow/clock_slew.tcl > $(ECO_LOGS)/clock_slew_$*.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(ECO_LOGS)/clock_slew_$*.log; exit 1; }

.PHONY: eco-clock-check
eco-clock-check: $(ECO_CLOCK_SLEW)
	python3 scripts/check_clocks.py $(ECO_REPORTS)/eco_clock.txt \
	    --config signoff/tsu_eco.toml --slew $(ECO_CLOCK_SLEW)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Revision B's own checks are revision A's on the ECO's layout, netlist,
# clock report and patched RTL, and those of the ECO itself: the start
# instances moved or resized, the macros, and the clock leaves and chain
# places of the new flops, all held against revision A's layout
.PHONY: eco-checks check-eco

check-eco: $(ECO_BUILD)/6_final.def
	python3 scripts/check_eco.py $(RESULTS_DIR)/6_final.def $(ECO_BUILD)/6_final.def \
	    --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --limit $(ECO_CHANGE_LIMIT)

eco-checks: eco check-eco eco-equivalence
	$(MAKE) check-floorplan CHECK_DB=$(ECO_BUILD)/6_final.odb LOG_DIR=$(ECO_LOGS)
	$(MAKE) scan-check SCAN_NETLIST=$(ECO_BUILD)/6_final.v SCAN_DIR=$(ECO_BUILD)/scan_check
	$(MAKE) reset-check RTL="$(eco_rtl)" RESET_TB=$(ECO_SRC)/tests/reset_check/reset_check_tb.sv \
	    RESET_DIR=$(ECO_BUILD)/reset_check
	$(MAKE) eco-clock-check
