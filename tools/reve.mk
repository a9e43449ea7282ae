# ============================================================================
# reve.mk : synthesis, equivalence and testbench of revision E
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# Revision E is synthesized from its own copy with revision A's script,
# timed by its own constraints. The stage gates' enables are needed about
# 120 ps before their registers' clock at SS, the delay of the tree behind
# them in the first layout at 666 ps.
REVE_SYNTH_DIR    := $(REVE_BUILD)/synth
REVE_GATE_MARGIN  := 120
reve_rtl        = $$(python3 flow/eco_design.py --files $(REVE_SRC)/design.json)

.PHONY: reve-synth
reve-synth: $(REVE_BUILD)/synth.v

$(eval $(call content_stamp,$(REVE_STAMP_DIR)/synth_script,tools/synth.tcl tools/tools.mk tools/reve.mk))

$(REVE_BUILD)/synth.v: $(REVE_STAMP_DIR)/source_rtl.sha $(REVE_STAMP_DIR)/synth_script.sha
	mkdir -p $(REVE_SYNTH_DIR)
	rm -rf $(REVE_SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(reve_rtl)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_SDC=$(REVE_SDC) SYNTH_THREADS=$(THREADS) SYNTH_GATE_MARGIN=$(REVE_GATE_MARGIN) \
	SYNTH_RESULTS=$(REVE_BUILD) SYNTH_WORK=$(REVE_SYNTH_DIR) \
	$(GATESYN) --run-record $(REVE_SYNTH_DIR)/synth.run.json tools/synth.tcl \
	    > $(REVE_SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -n 30 $(REVE_SYNTH_DIR)/synth.log; exit 1; }
	sed -n 's/^Note: \[FLOW-040\] /estimate                 /p' $(REVE_SYNTH_DIR)/synth.log >> $(REVE_BUILD)/synth_cells.txt
	grep -h "PROOF-001" $(REVE_SYNTH_DIR)/synth.log || true
	cat $(REVE_BUILD)/synth_cells.txt

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist
# ----------------------------------------------------------------------------

.PHONY: reve-equivalence
reve-equivalence: EQ_SCAN = 1
reve-equivalence: EQ_DIR = $(REVE_BUILD)/equivalence
reve-equivalence: export EQ_JOB = $(eq_job)
reve-equivalence: reve-final
	$(call eq_run,$(REVE_BUILD)/6_final.v,$(reve_rtl),$(REVE_SYNTH_DIR)/stages)

# ----------------------------------------------------------------------------
# Testbench of the patched copy
# ----------------------------------------------------------------------------

# Revision D's bench as the copy holds it, clocked at revision E's period
REVE_BENCH_DIR ?= $(REVE_BUILD)/bench
REVE_BENCH_SIM  = $(BENCH_SIM) +period_ns=$(REVE_PERIOD)

.PHONY: reve-bench
reve-bench:
	$(MAKE) --no-print-directory reve-source
	$(MAKE) --no-print-directory bench BENCH_DIR=$(REVE_BENCH_DIR) \
	    BENCH_SIM='$(REVE_BENCH_SIM) -I$(REVE_SRC)/rtl -DTSU_CASE_DIR=\"$(REVE_SRC)/tests/cases/\"' \
	    RTL="$$(python3 flow/eco_design.py --files $(REVE_SRC)/design.json)" \
	    BENCH_TB="$(REVE_SRC)/tb/tsu_tb_pkg.sv $(REVE_SRC)/tb/tsu_tb.sv" \
	    MACRO_MODEL=$(REVE_SRC)/rtl/macros/fakeregfile_128x64.v \
	    BENCH_RUNS="$$(sed -n 's/^ *"+test=\([a-z0-9_]*\)",*$$/\1/p' $(REVE_SRC)/design.json | tr '\n' ' ')"

# ----------------------------------------------------------------------------
# Workload dump of the patched copy
# ----------------------------------------------------------------------------

.PHONY: reve-activity
reve-activity: $(REVE_ACTIVITY)

$(REVE_VCD): $(REVE_STAMP_DIR)/activity_source.sha
	rm -f $@
	$(MAKE) --no-print-directory bench BENCH_DIR=$(REVE_ACTIVITY_DIR) BENCH_THREADS=4 \
	    BENCH_SIM='poppy sim --threads 4 --build-threads 4 -nospecify -vcd $@ +period_ns=$(REVE_PERIOD) -I$(REVE_SRC)/rtl -DTSU_CASE_DIR=\"$(REVE_SRC)/tests/cases/\"' \
	    RTL="$$(python3 flow/eco_design.py --files $(REVE_SRC)/design.json)" \
	    BENCH_TB="$(REVE_SRC)/tb/tsu_tb_pkg.sv $(REVE_SRC)/tb/tsu_tb.sv" \
	    MACRO_MODEL=$(REVE_SRC)/rtl/macros/fakeregfile_128x64.v \
	    BENCH_RUNS=workload \
	    || { rm -f $@; exit 1; }
	@test -s $@ || { echo "no dump written to $@"; exit 1; }
