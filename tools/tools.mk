# ============================================================================
# tools.mk : synthesis, equivalence, router and simulator commands
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

GATESYN      := gatesyn
EQCHECK      := eqcheck
PNR_EXE      := $(shell command -v laypnr)
PNR          := $(PNR_EXE) -threads $(THREADS) -no_splash -exit
SIM          := poppy sim --threads $(THREADS)
SIM_VERILATE := poppy verilate

# ----------------------------------------------------------------------------
# Slow corner libraries
# ----------------------------------------------------------------------------

ASAP7_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT   := LVT SLVT
MACRO_LIB  := $(ASAP7_LIB)/fakeregfile_128x64.lib

slow_libs = $(foreach vt,$(1), \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

GATE_LIB   := $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

SYNTH_LIBS := $(call slow_libs,$(SYNTH_VT)) $(GATE_LIB) $(MACRO_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR := build/synth
SYNTH_SDC := constraints/tsu_func.sdc

.PHONY: synth
synth: $(BUILD)/synth.v

$(eval $(call content_stamp,$(BUILD)/stamps/synth,$(RTL) $(RTL_INCLUDES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk))

$(BUILD)/synth.v: $(BUILD)/stamps/synth.sha
	mkdir -p $(BUILD) $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	touch $(SYNTH_DIR)/synth.start
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(THREADS) \
	SYNTH_RESULTS=$(BUILD) SYNTH_WORK=$(SYNTH_DIR) \
	$(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@# an RTL file edited during the run would leave a netlist newer than its text
	@changed="$$(find $(RTL) -newer $(SYNTH_DIR)/synth.start)"; \
	    if [ -n "$$changed" ]; then rm -f $@; echo "RTL changed during synthesis: $$changed"; exit 1; fi
	sed -n 's/^Note: \[FLOW-040\] /estimate                 /p' $(SYNTH_DIR)/synth.log >> $(BUILD)/synth_cells.txt
	grep -h "PROOF-001" $(SYNTH_DIR)/synth.log || true
	cat $(BUILD)/synth_cells.txt

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# Revision B is the patched copy of the sources under $(ECO_BUILD)/src,
# synthesized with the same script and settings as revision A. Its RTL list
# is read from the copy's design file when the rule runs.
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SDC       := $(ECO_BUILD)/src/$(SYNTH_SDC)
eco_rtl        = $$(python3 flow/eco_design.py --files $(ECO_BUILD)/src/design.json)

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth.v

$(eval $(call content_stamp,$(ECO_BUILD)/stamps/synth_script,tools/synth.tcl tools/tools.mk))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/stamps/source_rtl.sha $(ECO_BUILD)/stamps/synth_script.sha
	mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(eco_rtl)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_SDC=$(ECO_SDC) SYNTH_THREADS=$(THREADS) \
	SYNTH_RESULTS=$(ECO_BUILD) SYNTH_WORK=$(ECO_SYNTH_DIR) \
	$(GATESYN) --run-record $(ECO_SYNTH_DIR)/synth.run.json tools/synth.tcl \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	sed -n 's/^Note: \[FLOW-040\] /estimate                 /p' $(ECO_SYNTH_DIR)/synth.log >> $(ECO_BUILD)/synth_cells.txt
	cat $(ECO_BUILD)/synth_cells.txt

# ----------------------------------------------------------------------------
# Registers that the patch changes
# ----------------------------------------------------------------------------

# Revision A's synthesized netlist, with the registers that only revision B
# holds added as stubs, is compared register by register with revision B's.
# The points that differ are the register inputs whose cones the ECO stage
# rebuilds.
#
# eqcheck stops at the points that its simulation shows to differ and leaves
# the rest undecided, so the comparison runs in rounds. The points found in
# a round are cut from their nets to ports of their own in both netlists,
# and the next round compares the rest. The list is whole once a round ends
# EQUIVALENT.
ECO_COMPARE_DIR    := $(ECO_BUILD)/compare
ECO_COMPARE_ROUNDS := 8

define eco_compare_job
input_paths: ['in/golden.v', 'in/revised.v']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))]
registers: paired
clock: ['clk', 'hclk']
control_rule: off
threads: $(THREADS)
budget_wall_s: $(EQ_WALL_S)
max_reported_differences: 1000000
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

$(eval $(call content_stamp,$(ECO_BUILD)/stamps/compare,$(BUILD)/synth.v $(ECO_BUILD)/synth.v \
                                  flow/eco_cones.py flow/eco_cut.py tools/eq_points.py))

# The points are sorted, because the round in which the comparison reports a
# register varies from run to run, and the patch builds the cones in the
# order of the points
$(ECO_COMPARE_DIR)/points.txt: export ECO_COMPARE_JOB = $(eco_compare_job)
$(ECO_COMPARE_DIR)/points.txt: $(ECO_BUILD)/stamps/compare.sha
	rm -rf $(ECO_COMPARE_DIR)
	mkdir -p $(ECO_COMPARE_DIR)/in $(ECO_COMPARE_DIR)/whole
	python3 flow/eco_cones.py golden --start-synth $(BUILD)/synth.v --synth $(ECO_BUILD)/synth.v \
	    --liberty $(SYNTH_LIBS) --output $(ECO_COMPARE_DIR)/whole/golden.v
	cp $(ECO_BUILD)/synth.v $(ECO_COMPARE_DIR)/whole/revised.v
	printf '%s\n' "$$ECO_COMPARE_JOB" > $(ECO_COMPARE_DIR)/job.yaml
	: > $@.new
	@for round in $$(seq $(ECO_COMPARE_ROUNDS)); do \
	    for side in golden revised; do \
	        python3 flow/eco_cut.py $(ECO_COMPARE_DIR)/whole/$$side.v --points $@.new \
	            --output $(ECO_COMPARE_DIR)/in/$$side.v || exit 1; \
	    done; \
	    ( cd $$(realpath $(ECO_COMPARE_DIR)) && $(EQCHECK) --config job.yaml > run_$$round.log 2>&1; echo $$? > status ); \
	    status=$$(cat $(ECO_COMPARE_DIR)/status); \
	    cp $(ECO_COMPARE_DIR)/report.json $(ECO_COMPARE_DIR)/report_$$round.json; \
	    python3 tools/eq_points.py $(ECO_COMPARE_DIR)/report.json --status $$status --round \
	        --known $@.new > $(ECO_COMPARE_DIR)/round.txt || exit 1; \
	    echo "round $$round: exit $$status, $$(wc -l < $(ECO_COMPARE_DIR)/round.txt) more register inputs differ"; \
	    if [ $$status -eq 0 ]; then LC_ALL=C sort $@.new > $@ && rm $@.new; exit 0; fi; \
	    cat $(ECO_COMPARE_DIR)/round.txt >> $@.new; \
	done; \
	echo "register comparison not equal after $(ECO_COMPARE_ROUNDS) rounds"; exit 1
	@echo "$$(wc -l < $@) register inputs differ"

# ----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ----------------------------------------------------------------------------

# EQ_NETLIST names the netlist to prove, by default the synthesized one. A
# netlist with stitched chains needs EQ_SCAN=1, which holds the test inputs
# at 0 and takes scan_out off both designs.
EQ_NETLIST ?= $(BUILD)/synth.v
EQ_SCAN    ?= 0
EQ_WALL_S  ?= 7200
EQ_DIR     := $(SYNTH_DIR)/eqcheck

comma := ,
empty :=
space := $(empty) $(empty)

eq_remove  = $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out)
eq_hold    = $(if $(filter 1,$(EQ_SCAN)),constants: {scan_en: 0$(comma) test_mode: 0})

# scan_out becomes an inner wire of the netlist copy
eq_unscan  = perl -0pe 's/(module\s+$(TOP)\s*\()([^;]*?)\)\s*;/$$1.join(",",grep {!m{^\s*scan_out\s*$$}} split(m{,},$$2)).");"/e; s/\boutput(\s*\[[^\]]*\])?\s*scan_out\s*;/wire$$1 scan_out;/'

define eq_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
hints: ['in/stages']
$(eq_hold)
threads: $(THREADS)
budget_wall_s: $(EQ_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# Arguments: netlist, RTL files, synthesis stages
define eq_run
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(eq_remove) \
	    --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(2) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -n 30 $(EQ_DIR)/ref.log; exit 1; }
	$(if $(filter 1,$(EQ_SCAN)),$(eq_unscan),cat) $(1) > $(EQ_DIR)/in/net.v
	cp -r $(3) $(EQ_DIR)/in/stages
	printf '%s\n' "$$EQ_JOB" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml
endef

.PHONY: eqcheck
eqcheck: export EQ_JOB = $(eq_job)
eqcheck: $(EQ_NETLIST)
	$(call eq_run,$(EQ_NETLIST),$(RTL),$(SYNTH_DIR)/stages)

# ----------------------------------------------------------------------------
# Equivalence of the flow's last netlist
# ----------------------------------------------------------------------------

# The routed netlist carries the stitched chains, so the scan inputs are held
# and scan_out is taken off both sides (about a minute at 4 threads).
.PHONY: equivalence
equivalence: $(BUILD)/6_final.v
	$(MAKE) eqcheck EQ_NETLIST=$(BUILD)/6_final.v EQ_SCAN=1 EQ_DIR=$(BUILD)/equivalence

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# BENCH_SLOTS passes TSU_SLOTS on the command line, over the header's value,
# to the RTL and the bench alike. Left empty, the header decides.
BENCH_THREADS ?= 4
BENCH_SIM     ?= poppy sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) -nospecify
BENCH_TIMEOUT ?= 600
BENCH_SLOTS   ?=
BENCH_DIR     ?= build/bench/slots$(if $(BENCH_SLOTS),$(BENCH_SLOTS),-header)
BENCH_TB      := tb/tsu_tb_pkg.sv tb/tsu_tb.sv
BENCH_RUNS    := $(shell sed -n 's/^ *"+test=\([a-z]*\)",*$$/\1/p' design.json)
BENCH_SHORT   := $(filter-out workload,$(BENCH_RUNS))

bench_define = $(if $(BENCH_SLOTS),-DTSU_SLOTS=$(BENCH_SLOTS))

# A run passes when its log holds BENCH PASS and no BENCH FAIL
define bench_runs
	mkdir -p $(BENCH_DIR)
	cat $(RTL) > $(BENCH_DIR)/rtl.v
	python3 tests/scan_check/cell_views.py $(BENCH_DIR)/rtl.v $(RESET_CELLS) \
	    --output $(BENCH_DIR)/cell_views.v > /dev/null
	@echo "TSU_SLOTS $(if $(BENCH_SLOTS),$(BENCH_SLOTS) from the command line,from rtl/tsu_slots.vh), logs in $(BENCH_DIR)"
	@passed=0; failed=0; \
	for run in $(1); do \
	    log=$(BENCH_DIR)/$$run.log; \
	    if timeout $(BENCH_TIMEOUT) $(BENCH_SIM) -Irtl $(bench_define) --top tsu_tb \
	            $(BENCH_TB) $(RTL) $(MACRO_MODEL) $(RESET_CELLS) $(BENCH_DIR)/cell_views.v \
	            +test=$$run > $$log 2>&1 \
	        && grep -qx 'BENCH PASS' $$log && ! grep -qx 'BENCH FAIL' $$log; then \
	        passed=$$((passed + 1)); echo "PASS  $$run"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$run"; \
	        grep -m 3 '^ERROR' $$log | sed 's/^/      /'; \
	    fi; \
	    grep -h '^SUMMARY\|^FIGURE\|^NOTE throughput_gbps' $$log | sed 's/^/      /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench bench-short bench-slots1 bench-slots2
bench:
	$(call bench_runs,$(BENCH_RUNS))

bench-short:
	$(call bench_runs,$(BENCH_SHORT))

# every run but workload at each value, whatever the header holds
bench-slots1:
	$(MAKE) --no-print-directory bench-short BENCH_SLOTS=1

bench-slots2:
	$(MAKE) --no-print-directory bench-short BENCH_SLOTS=2

# Revision B is proved in two steps: its synthesized netlist against the
# patched RTL, with the hints of that synthesis, then its routed netlist
# against the synthesized one, register by register with the test inputs
# held and scan_out taken off both. The spare flops have no partner and
# nothing reads them.
.PHONY: eco-equivalence eco-rtl-equivalence eco-netlist-equivalence
eco-equivalence: eco-rtl-equivalence eco-netlist-equivalence

eco-rtl-equivalence: EQ_SCAN = 0
eco-rtl-equivalence: EQ_DIR = $(ECO_BUILD)/equivalence/rtl
eco-rtl-equivalence: export EQ_JOB = $(eq_job)
eco-rtl-equivalence: $(ECO_BUILD)/synth.v
	$(call eq_run,$(ECO_BUILD)/synth.v,$(eco_rtl),$(ECO_SYNTH_DIR)/stages)

ECO_NETLIST_EQ_DIR := $(ECO_BUILD)/equivalence/netlist

define eco_netlist_job
input_paths: ['in/golden.v', 'in/revised.v']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))]
registers: paired
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $(THREADS)
budget_wall_s: $(EQ_WALL_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

eco-netlist-equivalence: export EQ_JOB = $(eco_netlist_job)
eco-netlist-equivalence: $(ECO_BUILD)/6_final.v $(ECO_BUILD)/synth.v
	rm -rf $(ECO_NETLIST_EQ_DIR)
	mkdir -p $(ECO_NETLIST_EQ_DIR)/in
	$(eq_unscan) $(ECO_BUILD)/synth.v > $(ECO_NETLIST_EQ_DIR)/in/golden.v
	$(eq_unscan) $(ECO_BUILD)/6_final.v > $(ECO_NETLIST_EQ_DIR)/in/revised.v
	printf '%s\n' "$$EQ_JOB" > $(ECO_NETLIST_EQ_DIR)/job.yaml
	cd $$(realpath $(ECO_NETLIST_EQ_DIR)) && $(EQCHECK) --config job.yaml

# ----------------------------------------------------------------------------
# Reset and scan checks
# ----------------------------------------------------------------------------

CHECK_THREADS ?= 4
CHECK_SIM     ?= poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify
CELL_MODELS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_CELLS   ?= $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_TT_*.v)
RESET_DIR     ?= build/reset_check
RESET_TB      ?= tests/reset_check/reset_check_tb.sv

# The simulator runs in four states, so every register starts unknown. The
# kit cells that the RTL instantiates run on the RVT models.
.PHONY: reset-check
reset-check:
	mkdir -p $(RESET_DIR)
	cat $(RTL) > $(RESET_DIR)/rtl.v
	python3 tests/scan_check/cell_views.py $(RESET_DIR)/rtl.v $(RESET_CELLS) --output $(RESET_DIR)/cell_views.v
	$(CHECK_SIM) --top reset_check_tb $(RESET_TB) \
	    $(RTL) $(MACRO_MODEL) $(RESET_CELLS) $(RESET_DIR)/cell_views.v > $(RESET_DIR)/sim.log 2>&1 \
	    || { tail -n 30 $(RESET_DIR)/sim.log; exit 1; }
	grep -E '^(reset check|[0-9]+ passed)' $(RESET_DIR)/sim.log

SCAN_NETLIST ?= $(BUILD)/3_place.v
SCAN_CELLS   ?= $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_TT_*.v) $(CELL_MODELS)/empty.v
SCAN_DIR     ?= build/scan_check

# Chain lengths come from the netlist, through buffers and hold delay
# cells, and the LVT and SLVT cells run on the kit's RVT models through
# generated shells
.PHONY: scan-check
scan-check:
	mkdir -p $(SCAN_DIR)
	python3 tests/scan_check/scan_chains.py $(SCAN_NETLIST) --table $(SCAN_DIR)/chains.txt
	python3 tests/scan_check/cell_views.py $(SCAN_NETLIST) $(SCAN_CELLS) --output $(SCAN_DIR)/cell_views.v
	$(CHECK_SIM) --top scan_check_tb tests/scan_check/scan_check_tb.sv \
	    $(SCAN_NETLIST) $(MACRO_MODEL) $(SCAN_CELLS) $(SCAN_DIR)/cell_views.v \
	    +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/sim.log 2>&1 \
	    || { tail -n 30 $(SCAN_DIR)/sim.log; exit 1; }
	grep -E '^(scan check|[0-9]+ passed)' $(SCAN_DIR)/sim.log
