# ============================================================================
# revd.mk : synthesis, equivalence and testbench of revision D
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# Revision D is synthesized from its own copy with the script and settings
# of revision A
REVD_SYNTH_DIR := $(REVD_BUILD)/synth
revd_rtl        = $$(python3 flow/eco_design.py --files $(REVD_SRC)/design.json)

.PHONY: revd-synth
revd-synth: $(REVD_BUILD)/synth.v

$(eval $(call content_stamp,$(REVD_STAMP_DIR)/synth_script,tools/synth.tcl tools/tools.mk tools/revd.mk))

$(REVD_BUILD)/synth.v: $(REVD_STAMP_DIR)/source_rtl.sha $(REVD_STAMP_DIR)/synth_script.sha
	mkdir -p $(REVD_SYNTH_DIR)
	rm -rf $(REVD_SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(revd_rtl)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_SDC=$(REVD_SDC) SYNTH_THREADS=$(THREADS) \
	SYNTH_RESULTS=$(REVD_BUILD) SYNTH_WORK=$(REVD_SYNTH_DIR) \
	$(GATESYN) --run-record $(REVD_SYNTH_DIR)/synth.run.json tools/synth.tcl \
	    > $(REVD_SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -n 30 $(REVD_SYNTH_DIR)/synth.log; exit 1; }
	sed -n 's/^Note: \[FLOW-040\] /estimate                 /p' $(REVD_SYNTH_DIR)/synth.log >> $(REVD_BUILD)/synth_cells.txt
	grep -h "PROOF-001" $(REVD_SYNTH_DIR)/synth.log || true
	cat $(REVD_BUILD)/synth_cells.txt

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist
# ----------------------------------------------------------------------------

# As for revision A: the routed netlist with its stitched chains against the
# patched RTL, with the hints of the copy's synthesis, the test inputs held
# and scan_out taken off both sides
.PHONY: revd-equivalence
revd-equivalence: EQ_SCAN = 1
revd-equivalence: EQ_DIR = $(REVD_BUILD)/equivalence
revd-equivalence: export EQ_JOB = $(eq_job)
revd-equivalence: revd-final
	$(call eq_run,$(REVD_BUILD)/6_final.v,$(revd_rtl),$(REVD_SYNTH_DIR)/stages)

# ----------------------------------------------------------------------------
# Testbench of the patched copy
# ----------------------------------------------------------------------------

# Revision C's bench as the copy holds it, with the copy's RTL, bench, macro
# model, case files and runs, and the copy's include folder ahead of rtl/
REVD_BENCH_DIR ?= $(REVD_BUILD)/bench

.PHONY: revd-bench
revd-bench:
	$(MAKE) --no-print-directory revd-source
	$(MAKE) --no-print-directory bench BENCH_DIR=$(REVD_BENCH_DIR) \
	    BENCH_SIM='$(BENCH_SIM) -I$(REVD_SRC)/rtl -DTSU_CASE_DIR=\"$(REVD_SRC)/tests/cases/\"' \
	    RTL="$$(python3 flow/eco_design.py --files $(REVD_SRC)/design.json)" \
	    BENCH_TB="$(REVD_SRC)/tb/tsu_tb_pkg.sv $(REVD_SRC)/tb/tsu_tb.sv" \
	    MACRO_MODEL=$(REVD_SRC)/rtl/macros/fakeregfile_128x64.v \
	    BENCH_RUNS="$$(sed -n 's/^ *"+test=\([a-z0-9_]*\)",*$$/\1/p' $(REVD_SRC)/design.json | tr '\n' ' ')"

# One bench of a changed copy of the patched copy, for scripts/mutant_probes.py:
# PROBE_SRC is the copy, PROBE_DIR the log folder, BENCH_SLOTS as for bench
.PHONY: revd-probe-bench
revd-probe-bench:
	$(MAKE) --no-print-directory bench BENCH_DIR=$(PROBE_DIR) \
	    BENCH_SIM='$(BENCH_SIM) -I$(PROBE_SRC)/rtl -DTSU_CASE_DIR=\"$(PROBE_SRC)/tests/cases/\"' \
	    RTL="$$(python3 flow/eco_design.py --files $(REVD_SRC)/design.json | sed 's#$(REVD_SRC)/#$(PROBE_SRC)/#g')" \
	    BENCH_TB="$(PROBE_SRC)/tb/tsu_tb_pkg.sv $(PROBE_SRC)/tb/tsu_tb.sv" \
	    MACRO_MODEL=$(PROBE_SRC)/rtl/macros/fakeregfile_128x64.v \
	    BENCH_RUNS="$$(sed -n 's/^ *"+test=\([a-z0-9_]*\)",*$$/\1/p' $(PROBE_SRC)/design.json | tr '\n' ' ')"

# ----------------------------------------------------------------------------
# Port traces of revisions C and D
# ----------------------------------------------------------------------------

# Both benches run with a second top that writes every output port in every
# cycle, at SLOTS = 2 and, without the workload run, at SLOTS = 1. The two
# revisions must agree in every cycle but for the ID read data and tx_data
# while tx_valid is low (specification 18.1).
#
# Both copies run revision C's case files. Revision D's hold run adds packets
# whose TRUNCATED count revision C's RTL gets wrong, so its own case files
# would differ for that reason alone.
#
# Only the traces are compared and the runs' verdicts are not read, so a
# fault that both copies carry fails a run alike in both and compares
# equal. In CI, revision D's runs at SLOTS = 2 are judged by its sign-off
# of the bench. Revision C's runs and the runs at SLOTS = 1 are not judged.
REVD_PORTS_DIR := $(REVD_BUILD)/ports
REVC_ID        := 54535543
REVD_ID        := 54535544

revd_copy_runs = $$(sed -n 's/^ *"+test=\([a-z0-9_]*\)",*$$/\1/p' $(1)/design.json | tr '\n' ' ')

# $(1) copy, $(2) trace folder, $(3) SLOTS or empty, $(4) runs
define revd_trace_bench
	rm -rf $(2) && mkdir -p $(2)/traces
	$(MAKE) --no-print-directory bench BENCH_DIR=$(2) BENCH_SLOTS=$(3) \
	    BENCH_SIM='$(BENCH_SIM) -I$(1)/rtl -DTSU_CASE_DIR=\"$(REVC_SRC)/tests/cases/\" +trace=$(abspath $(2))/traces --top port_trace' \
	    RTL="$$(python3 flow/eco_design.py --files $(1)/design.json)" \
	    BENCH_TB="$(1)/tb/tsu_tb_pkg.sv $(1)/tb/tsu_tb.sv tests/port_trace/port_trace.sv" \
	    MACRO_MODEL=$(1)/rtl/macros/fakeregfile_128x64.v BENCH_RUNS="$(4)" || true
endef

.PHONY: revd-ports
revd-ports:
	$(MAKE) --no-print-directory revc-source revd-source
	$(call revd_trace_bench,$(REVC_SRC),$(REVD_PORTS_DIR)/revc_slots2,,$(call revd_copy_runs,$(REVC_SRC)))
	$(call revd_trace_bench,$(REVD_SRC),$(REVD_PORTS_DIR)/revd_slots2,,$(call revd_copy_runs,$(REVD_SRC)))
	$(call revd_trace_bench,$(REVC_SRC),$(REVD_PORTS_DIR)/revc_slots1,1,$$(echo $(call revd_copy_runs,$(REVC_SRC)) | sed 's/workload//'))
	$(call revd_trace_bench,$(REVD_SRC),$(REVD_PORTS_DIR)/revd_slots1,1,$$(echo $(call revd_copy_runs,$(REVD_SRC)) | sed 's/workload//'))
	python3 tests/port_trace/compare_ports.py $(REVD_PORTS_DIR)/revc_slots2/traces $(REVD_PORTS_DIR)/revd_slots2/traces \
	    --id-base $(REVC_ID) --id-other $(REVD_ID) > $(REVD_PORTS_DIR)/slots2.txt; \
	    status=$$?; cat $(REVD_PORTS_DIR)/slots2.txt; exit $$status
	python3 tests/port_trace/compare_ports.py $(REVD_PORTS_DIR)/revc_slots1/traces $(REVD_PORTS_DIR)/revd_slots1/traces \
	    --id-base $(REVC_ID) --id-other $(REVD_ID) > $(REVD_PORTS_DIR)/slots1.txt; \
	    status=$$?; cat $(REVD_PORTS_DIR)/slots1.txt; exit $$status

# ----------------------------------------------------------------------------
# Workload dump of the patched copy
# ----------------------------------------------------------------------------

# The workload run of the copy's bench, as revd-bench runs it, once and at
# 4 threads, with every signal dumped for the activity conversion
.PHONY: revd-activity
revd-activity: $(REVD_ACTIVITY)

$(REVD_VCD): $(REVD_STAMP_DIR)/activity_source.sha
	rm -f $@
	$(MAKE) --no-print-directory bench BENCH_DIR=$(REVD_ACTIVITY_DIR) BENCH_THREADS=4 \
	    BENCH_SIM='poppy sim --threads 4 --build-threads 4 -nospecify -vcd $@ -I$(REVD_SRC)/rtl -DTSU_CASE_DIR=\"$(REVD_SRC)/tests/cases/\"' \
	    RTL="$$(python3 flow/eco_design.py --files $(REVD_SRC)/design.json)" \
	    BENCH_TB="$(REVD_SRC)/tb/tsu_tb_pkg.sv $(REVD_SRC)/tb/tsu_tb.sv" \
	    MACRO_MODEL=$(REVD_SRC)/rtl/macros/fakeregfile_128x64.v \
	    BENCH_RUNS=workload \
	    || { rm -f $@; exit 1; }
	@test -s $@ || { echo "no dump written to $@"; exit 1; }
