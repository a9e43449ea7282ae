# ============================================================================
# revc.mk : synthesis, equivalence and testbench of revision C
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# Revision C is synthesized from its own copy with the script and settings
# of revisions A and B
REVC_SYNTH_DIR := $(REVC_BUILD)/synth
revc_rtl        = $$(python3 flow/eco_design.py --files $(REVC_SRC)/design.json)

.PHONY: revc-synth
revc-synth: $(REVC_BUILD)/synth.v

$(eval $(call content_stamp,$(REVC_STAMP_DIR)/synth_script,tools/synth.tcl tools/tools.mk tools/revc.mk))

$(REVC_BUILD)/synth.v: $(REVC_STAMP_DIR)/source_rtl.sha $(REVC_STAMP_DIR)/synth_script.sha
	mkdir -p $(REVC_SYNTH_DIR)
	rm -rf $(REVC_SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(revc_rtl)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_SDC=$(REVC_SDC) SYNTH_THREADS=$(THREADS) \
	SYNTH_RESULTS=$(REVC_BUILD) SYNTH_WORK=$(REVC_SYNTH_DIR) \
	$(GATESYN) --run-record $(REVC_SYNTH_DIR)/synth.run.json tools/synth.tcl \
	    > $(REVC_SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -n 30 $(REVC_SYNTH_DIR)/synth.log; exit 1; }
	sed -n 's/^Note: \[FLOW-040\] /estimate                 /p' $(REVC_SYNTH_DIR)/synth.log >> $(REVC_BUILD)/synth_cells.txt
	cat $(REVC_BUILD)/synth_cells.txt

# ----------------------------------------------------------------------------
# Registers that the patch changes
# ----------------------------------------------------------------------------

# Revision B's synthesized netlist, with stubs for the registers that only
# revision C holds, is compared register by register with revision C's, in
# rounds as for revision B. The metal-only stage must rewire exactly the
# register inputs listed.
REVC_COMPARE_DIR := $(REVC_BUILD)/compare

$(eval $(call content_stamp,$(REVC_STAMP_DIR)/compare,$(ECO_BUILD)/synth.v $(REVC_BUILD)/synth.v \
                                  flow/eco_cones.py flow/eco_cut.py tools/eq_points.py))

# The points are sorted, because the round in which the comparison reports a
# register varies from run to run, and the patch builds the cones in the
# order of the points
$(REVC_COMPARE_DIR)/points.txt: export ECO_COMPARE_JOB = $(eco_compare_job)
$(REVC_COMPARE_DIR)/points.txt: $(REVC_STAMP_DIR)/compare.sha
	rm -rf $(REVC_COMPARE_DIR)
	mkdir -p $(REVC_COMPARE_DIR)/in $(REVC_COMPARE_DIR)/whole
	python3 flow/eco_cones.py golden --start-synth $(ECO_BUILD)/synth.v --synth $(REVC_BUILD)/synth.v \
	    --liberty $(SYNTH_LIBS) --output $(REVC_COMPARE_DIR)/whole/golden.v
	cp $(REVC_BUILD)/synth.v $(REVC_COMPARE_DIR)/whole/revised.v
	printf '%s\n' "$$ECO_COMPARE_JOB" > $(REVC_COMPARE_DIR)/job.yaml
	: > $@.new
	@for round in $$(seq $(ECO_COMPARE_ROUNDS)); do \
	    for side in golden revised; do \
	        python3 flow/eco_cut.py $(REVC_COMPARE_DIR)/whole/$$side.v --points $@.new \
	            --output $(REVC_COMPARE_DIR)/in/$$side.v || exit 1; \
	    done; \
	    ( cd $$(realpath $(REVC_COMPARE_DIR)) && $(EQCHECK) --config job.yaml > run_$$round.log 2>&1; echo $$? > status ); \
	    status=$$(cat $(REVC_COMPARE_DIR)/status); \
	    cp $(REVC_COMPARE_DIR)/report.json $(REVC_COMPARE_DIR)/report_$$round.json; \
	    python3 tools/eq_points.py $(REVC_COMPARE_DIR)/report.json --status $$status --round \
	        --known $@.new > $(REVC_COMPARE_DIR)/round.txt || exit 1; \
	    echo "round $$round: exit $$status, $$(wc -l < $(REVC_COMPARE_DIR)/round.txt) more register inputs differ"; \
	    if [ $$status -eq 0 ]; then LC_ALL=C sort $@.new > $@ && rm $@.new; exit 0; fi; \
	    cat $(REVC_COMPARE_DIR)/round.txt >> $@.new; \
	done; \
	echo "register comparison not equal after $(ECO_COMPARE_ROUNDS) rounds"; exit 1
	@cat $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# As for revision B: the synthesized netlist against the patched RTL, then
# the routed netlist against the synthesized one, register by register
.PHONY: revc-equivalence revc-rtl-equivalence revc-netlist-equivalence
revc-equivalence: revc-rtl-equivalence revc-netlist-equivalence

revc-rtl-equivalence: EQ_SCAN = 0
revc-rtl-equivalence: EQ_DIR = $(REVC_BUILD)/equivalence/rtl
revc-rtl-equivalence: export EQ_JOB = $(eq_job)
revc-rtl-equivalence: $(REVC_BUILD)/synth.v
	$(call eq_run,$(REVC_BUILD)/synth.v,$(revc_rtl),$(REVC_SYNTH_DIR)/stages)

REVC_NETLIST_EQ_DIR := $(REVC_BUILD)/equivalence/netlist
REVC_EQ_NETLIST     ?= $(REVC_BUILD)/6_final.v

revc-netlist-equivalence: export EQ_JOB = $(eco_netlist_job)
revc-netlist-equivalence: $(REVC_EQ_NETLIST) $(REVC_BUILD)/synth.v
	rm -rf $(REVC_NETLIST_EQ_DIR)
	mkdir -p $(REVC_NETLIST_EQ_DIR)/in
	$(eq_unscan) $(REVC_BUILD)/synth.v > $(REVC_NETLIST_EQ_DIR)/in/golden.v
	$(eq_unscan) $(REVC_EQ_NETLIST) > $(REVC_NETLIST_EQ_DIR)/in/revised.v
	printf '%s\n' "$$EQ_JOB" > $(REVC_NETLIST_EQ_DIR)/job.yaml
	cd $$(realpath $(REVC_NETLIST_EQ_DIR)) && $(EQCHECK) --config job.yaml

# ----------------------------------------------------------------------------
# Testbench of the patched copy
# ----------------------------------------------------------------------------

# Revision C's bench runs on its patched copy, with the copy's RTL, bench,
# macro model and case files and the runs that the copy's design file
# lists. The copy's include folder goes ahead of rtl/, so its header is the
# one read.
REVC_BENCH_DIR ?= $(REVC_BUILD)/bench

.PHONY: revc-bench
revc-bench:
	$(MAKE) --no-print-directory revc-source
	$(MAKE) --no-print-directory bench BENCH_DIR=$(REVC_BENCH_DIR) \
	    BENCH_SIM='$(BENCH_SIM) -I$(REVC_SRC)/rtl -DTSU_CASE_DIR=\"$(REVC_SRC)/tests/cases/\"' \
	    RTL="$$(python3 flow/eco_design.py --files $(REVC_SRC)/design.json)" \
	    BENCH_TB="$(REVC_SRC)/tb/tsu_tb_pkg.sv $(REVC_SRC)/tb/tsu_tb.sv" \
	    MACRO_MODEL=$(REVC_SRC)/rtl/macros/fakeregfile_128x64.v \
	    BENCH_RUNS="$$(sed -n 's/^ *"+test=\([a-z0-9_]*\)",*$$/\1/p' $(REVC_SRC)/design.json | tr '\n' ' ')"
