# ============================================================================
# revd.mk : revision D laid out afresh from its patched copy
# ============================================================================

REVD_BUILD     := build/revd
REVD_SRC       := $(REVD_BUILD)/src
REVD_STAMP_DIR := $(REVD_BUILD)/stamps
REVD_REPORTS   := $(REVD_BUILD)/reports
REVD_LOGS      := $(REVD_BUILD)/logs

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Revision D takes revision C's four patches, its own power patches, and
# the end code mend with its bench cases, and a part of the resets run
# that times a core reset to the end of a register address phase
REVD_PATCHES ?= eco/0001-held-threshold.patch eco/0002-bench-threshold.patch \
                eco/0003-taken-flag.patch eco/0004-bench-taken.patch \
                eco/0005-power.patch eco/0006-parser-power.patch \
                eco/0007-end-code.patch eco/0008-bench-end-code.patch \
                eco/0009-bench-launch-reset.patch

$(eval $(call content_stamp,$(REVD_STAMP_DIR)/source,$(ECO_SOURCES) $(REVD_PATCHES) flow/eco_design.py))

.PHONY: revd-source
revd-source: $(REVD_SRC)/design.json

$(REVD_SRC)/design.json: $(REVD_STAMP_DIR)/source.sha
	rm -rf $(REVD_SRC)
	mkdir -p $(REVD_SRC)
	tar cf - $(ECO_SOURCES) | tar xf - -C $(REVD_SRC)
	@for patch in $(REVD_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 --batch --forward --silent -d $(REVD_SRC) < $$patch || exit 1; \
	done
	python3 flow/eco_design.py $@

# Synthesis follows the digest of the copy's RTL and constraints alone
$(REVD_STAMP_DIR)/source_rtl.sha: $(REVD_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@find $(REVD_SRC)/rtl $(REVD_SRC)/constraints -type f | sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVD_SRC)/constraints/%.sdc: $(REVD_SRC)/design.json ;

REVD_SDC       := $(REVD_SRC)/constraints/tsu_func.sdc
REVD_SHIFT_SDC := $(REVD_SRC)/constraints/tsu_shift.sdc

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Revision D runs revision A's stages and settings in a make of its own,
# with the results folder, netlist and constraints pointed at the copy's.
# BUILD stays as it is, because it also names revision A's synthesis rule.
# The report and log folders are given too, because this make exports
# revision A's and the inner one would take them from the environment.
revd_layout = $(MAKE) --no-print-directory RESULTS_DIR=$(REVD_BUILD) REPORTS_DIR=$(REVD_REPORTS) \
              LOG_DIR=$(REVD_LOGS) NETLIST=$(REVD_BUILD)/synth.v \
              SDC_FILE=$(REVD_SDC) SHIFT_SDC=$(REVD_SHIFT_SDC)

REVD_STAGES := floorplan place cts groute route final

.PHONY: revd $(addprefix revd-,$(REVD_STAGES)) revd-power-sources

revd: revd-final

$(addprefix revd-,$(REVD_STAGES)): revd-%: $(REVD_BUILD)/synth.v
	$(revd_layout) $*

revd-power-sources: $(REVD_BUILD)/synth.v
	$(revd_layout) power-sources

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of revision A's rules, from revision D's database, parasitics
# and copied constraints, one corner a session
.PHONY: revd-views revd-views-read

revd-views: revd-final
	$(revd_layout) views

revd-views-read: revd-views
	$(revd_layout) views-read

# ----------------------------------------------------------------------------
# Clock tree slew
# ----------------------------------------------------------------------------

# Slew at every pin of the clock trees on revision D's layout, each mode
# with the copy's constraints and the macro abstract of its own layout
REVD_MACRO_LEF  := $(REVD_BUILD)/macros/fakeregfile_128x64.lef
REVD_CLOCK_SLEW := $(foreach mode,$(CLOCK_MODES),$(REVD_REPORTS)/6_final_clock_slew_$(mode).txt)

$(foreach mode,$(CLOCK_MODES),$(eval $(call content_stamp,$(REVD_STAMP_DIR)/copy_clock_slew_$(mode), \
    $(REVD_BUILD)/6_final.odb $(REVD_BUILD)/6_route.spef $(REVD_SRC)/constraints/tsu_$(mode).sdc \
    flow/setup.tcl flow/clock_reports.tcl flow/clock_slew.tcl)))

$(REVD_REPORTS)/6_final_clock_slew_%.txt: $(REVD_STAMP_DIR)/copy_clock_slew_%.sha
	mkdir -p $(REVD_REPORTS) $(REVD_LOGS)
	RESULTS_DIR=$(REVD_BUILD) REPORTS_DIR=$(REVD_REPORTS) LOG_DIR=$(REVD_LOGS) ADDITIONAL_LEFS=$(REVD_MACRO_LEF) \
	SDC_FILE=$(REVD_SRC)/constraints/tsu_$*.sdc CLOCK_SLEW_MODE=$* CLOCK_SLEW_SPEF=$(REVD_BUILD)/6_route.spef \
	CLOCK_SLEW_REPORT=$@ $(PNR) flow/clock_slew.tcl > $(REVD_LOGS)/clock_slew_$*.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(REVD_LOGS)/clock_slew_$*.log; exit 1; }

.PHONY: revd-clock-check
revd-clock-check: revd-final
	$(MAKE) --no-print-directory $(REVD_CLOCK_SLEW)
	python3 scripts/check_clocks.py $(REVD_REPORTS)/6_route_clock.txt \
	    --config signoff/tsu_revd.toml --slew $(REVD_CLOCK_SLEW)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Revision A's own checks on revision D's layout, netlist and clock
# reports, and the reset check on the copy's RTL
.PHONY: revd-checks
revd-checks: revd-final
	$(MAKE) check-floorplan CHECK_DB=$(REVD_BUILD)/6_final.odb LOG_DIR=$(REVD_LOGS)
	$(MAKE) scan-check SCAN_NETLIST=$(REVD_BUILD)/6_final.v SCAN_DIR=$(REVD_BUILD)/scan_check
	$(MAKE) reset-check RTL="$(revd_rtl)" RESET_TB=$(REVD_SRC)/tests/reset_check/reset_check_tb.sv \
	    RESET_DIR=$(REVD_BUILD)/reset_check
	$(MAKE) revd-clock-check

# ----------------------------------------------------------------------------
# Workload activity and power
# ----------------------------------------------------------------------------

REVD_ACTIVITY_DIR := $(REVD_BUILD)/activity
REVD_VCD          := $(REVD_ACTIVITY_DIR)/workload.vcd
REVD_ACTIVITY     := $(REVD_ACTIVITY_DIR)/activity.tcl

# The workload dump follows the digest of the copy's RTL, bench and cases
$(REVD_STAMP_DIR)/activity_source.sha: $(REVD_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@find $(REVD_SRC)/rtl $(REVD_SRC)/tb $(REVD_SRC)/tests/cases -type f | sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Register, clock gate, macro output and input port activity, mapped onto
# the netlist of the stage whose power is reported. The macro model is left
# out of the RTL list, so that its registers are not taken for flops.
$(eval $(call content_stamp,$(REVD_STAMP_DIR)/activity,$(REVD_VCD) $(REVD_BUILD)/$(POWER_STAGE).v \
                                  scripts/vcd_activity.py flow/revd_unused_registers.txt))

$(REVD_ACTIVITY): $(REVD_STAMP_DIR)/activity.sha
	mkdir -p $(@D)
	python3 scripts/vcd_activity.py $(REVD_VCD) --netlist $(REVD_BUILD)/$(POWER_STAGE).v \
	    --rtl $(revd_rtl) --liberty $(TYPICAL_LIB_FILES) --scope tsu_tb.dut \
	    --removed flow/revd_unused_registers.txt --held '$(ACTIVITY_HELD)' --physical $(TAP_CELL_NAME) $(FILL_CELLS) \
	    --output $@ > $(REVD_ACTIVITY_DIR)/activity.log 2>&1 \
	    || { rm -f $@; cat $(REVD_ACTIVITY_DIR)/activity.log; exit 1; }
	cat $(REVD_ACTIVITY_DIR)/activity.log

# Power of a stage of revision D's layout, POWER_STAGE=5_groute by default
.PHONY: revd-power
revd-power: revd-activity
	$(revd_layout) power-report POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(REVD_ACTIVITY)
