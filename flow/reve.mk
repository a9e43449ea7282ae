# ============================================================================
# reve.mk : revision E, revision D's function at 1.5 GHz
# ============================================================================

REVE_BUILD     := build/reve
REVE_SRC       := $(REVE_BUILD)/src
REVE_STAMP_DIR := $(REVE_BUILD)/stamps
REVE_REPORTS   := $(REVE_BUILD)/reports
REVE_LOGS      := $(REVE_BUILD)/logs

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Revision E takes revision D's patches and its own, and replaces the
# copy's constraints with its own. The copy's design file carries the new
# core period, which the bench takes as its clock.
REVE_PATCHES     ?= $(REVD_PATCHES)
REVE_CONSTRAINTS := constraints/tsu_reve_func.sdc constraints/tsu_reve_shift.sdc

$(eval $(call content_stamp,$(REVE_STAMP_DIR)/source,$(ECO_SOURCES) $(REVE_PATCHES) $(REVE_CONSTRAINTS) \
                                  flow/eco_design.py flow/reve_settings.mk))

.PHONY: reve-source
reve-source: $(REVE_SRC)/design.json

$(REVE_SRC)/design.json: $(REVE_STAMP_DIR)/source.sha
	rm -rf $(REVE_SRC)
	mkdir -p $(REVE_SRC)
	tar cf - $(ECO_SOURCES) | tar xf - -C $(REVE_SRC)
	@for patch in $(REVE_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 --batch --forward --silent -d $(REVE_SRC) < $$patch || exit 1; \
	done
	cp constraints/tsu_reve_func.sdc $(REVE_SRC)/constraints/tsu_func.sdc
	cp constraints/tsu_reve_shift.sdc $(REVE_SRC)/constraints/tsu_shift.sdc
	python3 flow/eco_design.py $@ --period clk=$(REVE_PERIOD)

# Synthesis follows the digest of the copy's RTL and constraints alone
$(REVE_STAMP_DIR)/source_rtl.sha: $(REVE_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@find $(REVE_SRC)/rtl $(REVE_SRC)/constraints -type f | sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVE_SRC)/constraints/%.sdc: $(REVE_SRC)/design.json ;

REVE_SDC       := $(REVE_SRC)/constraints/tsu_func.sdc
REVE_SHIFT_SDC := $(REVE_SRC)/constraints/tsu_shift.sdc

# ----------------------------------------------------------------------------
# Layout settings
# ----------------------------------------------------------------------------

# Revision A's stages with revision E's settings over flow.mk's. The
# settings file joins every stage's inputs, so a changed setting redoes the
# stages.
include flow/reve_settings.mk

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# As for revision D, a make of its own with the results, report and log
# folders, netlist and constraints pointed at revision E's
reve_layout = $(MAKE) --no-print-directory RESULTS_DIR=$(REVE_BUILD) REPORTS_DIR=$(REVE_REPORTS) \
              LOG_DIR=$(REVE_LOGS) NETLIST=$(REVE_BUILD)/synth.v \
              SDC_FILE=$(REVE_SDC) SHIFT_SDC=$(REVE_SHIFT_SDC) \
              FLOW_SCRIPTS="$(FLOW_SCRIPTS) flow/reve_settings.mk" \
              STAGE_SETTINGS="$(STAGE_SETTINGS) flow/reve_settings.mk" \
              $(REVE_SETTINGS)

REVE_STAGES := floorplan place cts groute route final

.PHONY: reve $(addprefix reve-,$(REVE_STAGES)) reve-power-sources

reve: reve-final

$(addprefix reve-,$(REVE_STAGES)): reve-%: $(REVE_BUILD)/synth.v
	$(reve_layout) $*

reve-power-sources: $(REVE_BUILD)/synth.v
	$(reve_layout) power-sources

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of revision A's rules, from revision E's database, parasitics
# and constraints, one corner a session, read back at revision E's period
.PHONY: reve-views reve-views-read

reve-views: reve-final
	$(reve_layout) views

reve-views-read: reve-views
	mkdir -p $(REVE_LOGS)
	VIEWS_DIR=$(REVE_BUILD)/views TECH_LEF=$(TECH_LEF) VIEWS_READ_TOP=$(REVE_LOGS)/views_read_top.v \
	VIEWS_READ_PERIOD=666 $(PNR) flow/views_read.tcl > $(REVE_LOGS)/views_read.log 2>&1 \
	    || { tail -n 20 $(REVE_LOGS)/views_read.log; exit 1; }
	grep -E "^(lef|liberty|output|input) " $(REVE_LOGS)/views_read.log

# ----------------------------------------------------------------------------
# Clock tree slew
# ----------------------------------------------------------------------------

REVE_MACRO_LEF  := $(REVE_BUILD)/macros/fakeregfile_128x64.lef
REVE_CLOCK_SLEW := $(foreach mode,$(CLOCK_MODES),$(REVE_REPORTS)/6_final_clock_slew_$(mode).txt)

$(foreach mode,$(CLOCK_MODES),$(eval $(call content_stamp,$(REVE_STAMP_DIR)/copy_clock_slew_$(mode), \
    $(REVE_BUILD)/6_final.odb $(REVE_BUILD)/6_route.spef $(REVE_SRC)/constraints/tsu_$(mode).sdc \
    flow/setup.tcl flow/clock_reports.tcl flow/clock_slew.tcl)))

$(REVE_REPORTS)/6_final_clock_slew_%.txt: $(REVE_STAMP_DIR)/copy_clock_slew_%.sha
	mkdir -p $(REVE_REPORTS) $(REVE_LOGS)
	RESULTS_DIR=$(REVE_BUILD) REPORTS_DIR=$(REVE_REPORTS) LOG_DIR=$(REVE_LOGS) ADDITIONAL_LEFS=$(REVE_MACRO_LEF) \
	SDC_FILE=$(REVE_SRC)/constraints/tsu_$*.sdc CLOCK_SLEW_MODE=$* CLOCK_SLEW_SPEF=$(REVE_BUILD)/6_route.spef \
	CLOCK_SLEW_REPORT=$@ $(PNR) flow/clock_slew.tcl > $(REVE_LOGS)/clock_slew_$*.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(REVE_LOGS)/clock_slew_$*.log; exit 1; }

# Port register skew within 5% of 666 ps and tree slew within the
# constraints' limit, as for the other revisions
.PHONY: reve-clock-check
reve-clock-check: reve-final
	$(MAKE) --no-print-directory $(REVE_CLOCK_SLEW)
	python3 scripts/check_clocks.py $(REVE_REPORTS)/6_route_clock.txt \
	    --config signoff/tsu_reve.toml --slew $(REVE_CLOCK_SLEW)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

.PHONY: reve-checks
reve-checks: reve-final
	$(MAKE) check-floorplan CHECK_DB=$(REVE_BUILD)/6_final.odb LOG_DIR=$(REVE_LOGS)
	$(MAKE) scan-check SCAN_NETLIST=$(REVE_BUILD)/6_final.v SCAN_DIR=$(REVE_BUILD)/scan_check
	$(MAKE) reset-check RTL="$(reve_rtl)" RESET_TB=$(REVE_SRC)/tests/reset_check/reset_check_tb.sv \
	    RESET_DIR=$(REVE_BUILD)/reset_check
	$(MAKE) reve-clock-check

# ----------------------------------------------------------------------------
# Workload activity and power
# ----------------------------------------------------------------------------

REVE_ACTIVITY_DIR := $(REVE_BUILD)/activity
REVE_VCD          := $(REVE_ACTIVITY_DIR)/workload.vcd
REVE_ACTIVITY     := $(REVE_ACTIVITY_DIR)/activity.tcl

$(REVE_STAMP_DIR)/activity_source.sha: $(REVE_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@find $(REVE_SRC)/rtl $(REVE_SRC)/tb $(REVE_SRC)/tests/cases -type f | sort | xargs sha256sum > $@.new
	@echo "period $(REVE_PERIOD)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_stamp,$(REVE_STAMP_DIR)/activity,$(REVE_VCD) $(REVE_BUILD)/$(POWER_STAGE).v \
                                  scripts/vcd_activity.py flow/revd_unused_registers.txt))

$(REVE_ACTIVITY): $(REVE_STAMP_DIR)/activity.sha
	mkdir -p $(@D)
	python3 scripts/vcd_activity.py $(REVE_VCD) --netlist $(REVE_BUILD)/$(POWER_STAGE).v \
	    --rtl $(reve_rtl) --liberty $(TYPICAL_LIB_FILES) --scope tsu_tb.dut \
	    --removed flow/revd_unused_registers.txt --held '$(ACTIVITY_HELD)' --physical $(TAP_CELL_NAME) $(FILL_CELLS) \
	    --output $@ > $(REVE_ACTIVITY_DIR)/activity.log 2>&1 \
	    || { rm -f $@; cat $(REVE_ACTIVITY_DIR)/activity.log; exit 1; }
	cat $(REVE_ACTIVITY_DIR)/activity.log

.PHONY: reve-power
reve-power: reve-activity
	$(reve_layout) power-report POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(REVE_ACTIVITY)

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# The worst setup endpoints of a stage at SS, grouped by structure
WORST_STAGE ?= 3_place
WORST_COUNT ?= 20

.PHONY: worst-paths reve-worst-paths
worst-paths:
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	WORST_STAGE=$(WORST_STAGE) WORST_COUNT=$(WORST_COUNT) WORST_REPORT=$(REPORTS_DIR)/$(WORST_STAGE)_worst.txt \
	    $(PNR) scripts/worst_paths.tcl > $(LOG_DIR)/$(WORST_STAGE)_worst.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/$(WORST_STAGE)_worst.log; exit 1; }
	cat $(REPORTS_DIR)/$(WORST_STAGE)_worst.txt

reve-worst-paths:
	$(reve_layout) worst-paths WORST_STAGE=$(WORST_STAGE) WORST_COUNT=$(WORST_COUNT)

# Setup and hold of the structures that the specification names as risks,
# on the final layout
.PHONY: structure-slack reve-structure-slack
structure-slack:
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	STRUCTURE_REPORT=$(REPORTS_DIR)/6_final_structures.txt $(PNR) scripts/structure_slack.tcl \
	    > $(LOG_DIR)/structure_slack.log 2>&1 || { tail -n 20 $(LOG_DIR)/structure_slack.log; exit 1; }
	cat $(REPORTS_DIR)/6_final_structures.txt

reve-structure-slack: reve-final
	$(reve_layout) structure-slack
