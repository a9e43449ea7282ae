# ============================================================================
# Makefile : Tabora-TSU build, flow and sign-off
# ============================================================================

TOP       := tsu
BUILD     := build/$(TOP)
ECO_BUILD := build/eco
THREADS   ?= 8

RTL := rtl/tsu.v \
       rtl/tsu_front.v rtl/tsu_rx.v rtl/tsu_ctx.v rtl/tsu_parse.v \
       rtl/tsu_back.v rtl/tsu_launch.v rtl/tsu_hold.v rtl/tsu_edit.v rtl/tsu_tx.v \
       rtl/tsu_regs.v \
       rtl/tsu_ram.v rtl/tsu_clock_gate.v rtl/tsu_sync.v rtl/tsu_reset_sync.v

RTL_INCLUDES := rtl/tsu_slots.vh

MACRO_MODEL := rtl/macros/fakeregfile_128x64.v

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A checkout laid anew dates every file afresh, so each built result depends
# on a stamp that lists its inputs' digests. The stamp is rewritten, and its
# date moves, only when a digest changes.
define content_stamp
$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# 'make' alone builds everything: FORCE above is the first rule, so the goal
# is named
.DEFAULT_GOAL := all

.PHONY: all
all: final views power-sources eco eco-views revc revc-views revd revd-views revd-power-sources \
     reve reve-views reve-power-sources

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/eco_views.mk
include flow/revc.mk
include flow/revc_views.mk
include tools/revc.mk
include flow/revd.mk
include tools/revd.mk
include flow/reve.mk
include tools/reve.mk
include model/model.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The own checks cover what the sign-off command does not measure: the
# floorplan and scan rules, utilization and SLVT share on the final
# database, scan shift through every chain of the final netlist, the
# four-state reset check, skew at the port registers, and slew at every
# pin of the clock trees in each mode and corner.
SIGNOFF_OUT      ?= build/signoff/tsu
SIGNOFF_ECO_OUT  ?= build/signoff/tsu_eco
SIGNOFF_REVC_OUT ?= build/signoff/tsu_revc
SIGNOFF_REVD_OUT ?= build/signoff/tsu_revd
SIGNOFF_REVE_OUT ?= build/signoff/tsu_reve

.PHONY: signoff own-checks
own-checks: final
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/6_final.odb
	$(MAKE) scan-check SCAN_NETLIST=$(BUILD)/6_final.v
	$(MAKE) reset-check
	$(MAKE) clock-check

# Revision B is the ECO on revision A's database, revision C the
# metal-only ECO on revision B's, revision D revision C's function laid
# out afresh, and revision E revision D's function at 1.5 GHz, each with its
# own checks and configuration. The five runs are made one after the other,
# whatever the earlier ones give.
signoff: own-checks eco-checks revc-checks revd-checks reve-checks \
         views eco-views revc-views revd-views reve-views \
         power-sources revd-power-sources reve-power-sources
	signoff run signoff/tsu.toml -j $(THREADS) --out $(SIGNOFF_OUT); first=$$?; \
	signoff run signoff/tsu_eco.toml -j $(THREADS) --out $(SIGNOFF_ECO_OUT); second=$$?; \
	signoff run signoff/tsu_revc.toml -j $(THREADS) --out $(SIGNOFF_REVC_OUT); third=$$?; \
	signoff run signoff/tsu_revd.toml -j $(THREADS) --out $(SIGNOFF_REVD_OUT); fourth=$$?; \
	signoff run signoff/tsu_reve.toml -j $(THREADS) --out $(SIGNOFF_REVE_OUT); fifth=$$?; \
	exit $$((first || second || third || fourth || fifth))

# Coverage and mutants need every run to pass. While runs fail as listed
# misses, this measures both on the other runs, for the record only.
PASSING_DIR := build/function-passing

.PHONY: function-passing
function-passing:
	mkdir -p $(PASSING_DIR)
	python3 scripts/passing_runs.py design.json signoff/pending > $(PASSING_DIR)/design.json
	signoff run signoff/tsu.toml -D design_file=$(PASSING_DIR)/design.json \
	    --only coverage,mutants -j $(THREADS) --out $(PASSING_DIR)/signoff

# The same for revisions B, C and D, on their patched copies and with the
# rows of their own configurations
revision_config = $(if $(filter eco,$(1)),tsu_eco,$(if $(filter revc,$(1)),tsu_revc,tsu_revd))

.PHONY: eco-function-passing revc-function-passing revd-function-passing
eco-function-passing revc-function-passing revd-function-passing: %-function-passing: %-function-passing-design
	signoff run signoff/$(call revision_config,$*).toml \
	    -D design_file=build/$*/function-passing/design.json \
	    --only coverage,mutants -j $(THREADS) --out build/$*/function-passing/signoff

# The draw over all modules seldom falls on the few lines that the patches
# add, so these runs draw again with the mutants held to one changed module
# and its parents, every other branch of the hierarchy kept as written, from
# several seeds. They are for the record.
ECO_UNITS       := tsu_regs tsu_launch tsu_rx
LOGIC_SEEDS     ?= 1 2 3 4 5 6
KEEP_tsu_regs   := tsu_front tsu_back tsu_reset_sync tsu_sync
KEEP_tsu_launch := tsu_front tsu_regs tsu_reset_sync tsu_edit tsu_hold tsu_tx
KEEP_tsu_rx     := tsu_back tsu_regs tsu_reset_sync tsu_ctx tsu_parse tsu_clock_gate

# Revision D's power patches change seven modules. Each gate enable is
# written in the module whose registers it gates, so the clock gate's own
# module is kept as written in every draw, and so is the RAM below the
# hold store. Revision D's mutants on added lines are listed against
# revision C's copy, so that they are those of its own patches.
REVD_UNITS           := tsu_edit tsu_hold tsu_launch tsu_tx tsu_regs tsu_rx tsu_parse
REVD_KEEP_tsu_edit   := tsu_front tsu_regs tsu_reset_sync tsu_hold tsu_launch tsu_tx tsu_clock_gate
REVD_KEEP_tsu_hold   := tsu_front tsu_regs tsu_reset_sync tsu_edit tsu_launch tsu_tx tsu_ram tsu_clock_gate
REVD_KEEP_tsu_launch := tsu_front tsu_regs tsu_reset_sync tsu_edit tsu_hold tsu_tx tsu_clock_gate
REVD_KEEP_tsu_tx     := tsu_front tsu_regs tsu_reset_sync tsu_edit tsu_hold tsu_launch tsu_clock_gate
REVD_KEEP_tsu_regs   := tsu_front tsu_back tsu_reset_sync tsu_sync tsu_clock_gate
REVD_KEEP_tsu_rx     := tsu_back tsu_regs tsu_reset_sync tsu_ctx tsu_parse tsu_clock_gate
REVD_KEEP_tsu_parse  := tsu_back tsu_regs tsu_reset_sync tsu_ctx tsu_rx tsu_clock_gate

logic_units    = $(if $(filter revd,$(1)),$(REVD_UNITS),$(ECO_UNITS))
logic_keep     = $(if $(filter revd,$(1)),$(REVD_KEEP_$(2)),$(KEEP_$(2)))
logic_original = $(if $(filter revd,$(1)),build/revc/src/rtl,rtl)

.PHONY: eco-logic-mutants revc-logic-mutants revd-logic-mutants
revd-logic-mutants: revc-source
eco-logic-mutants revc-logic-mutants revd-logic-mutants: %-logic-mutants: %-function-passing-design
	@config=$(call revision_config,$*); \
	$(foreach unit,$(call logic_units,$*),$(foreach seed,$(LOGIC_SEEDS), \
	    dir=build/$*/logic-mutants/$(unit)-$(seed); mkdir -p $$dir; \
	    { echo "include = [\"signoff/$$config.toml\"]"; echo "name    = \"$${config}_$(unit)\""; \
	      for module in $(call logic_keep,$*,$(unit)); do echo; echo "[[mutants.keep]]"; \
	        echo "module = \"$$module\""; echo "reason = \"draws held to $(unit), which the patches change\""; \
	      done; } > $$dir/config.toml; \
	    signoff run $$dir/config.toml -D design_file=build/$*/function-passing/design.json \
	        --only mutants --seed $(seed) -j $(THREADS) --out $$dir/signoff > $$dir/run.log 2>&1; \
	    grep -q 'fail keep/' $$dir/run.log && { grep 'fail keep/' $$dir/run.log; exit 1; }; \
	    python3 scripts/eco_mutants.py $$dir/signoff/mutants/mutants.csv build/$*/src $(call logic_original,$*) || exit 1; \
	))

# Hand-written mutants of revision D's copy, one for each class of survivor
# of the draws above, each run on every bench run, the failing ones too
.PHONY: revd-probes
revd-probes: revc-source
	$(MAKE) --no-print-directory revd-source
	mkdir -p build/revd/probes
	python3 scripts/mutant_probes.py tests/cases/revd_mutant_probes.txt build/revd/src build/revd/probes \
	    > build/revd/probes/summary.txt; status=$$?; cat build/revd/probes/summary.txt; exit $$status

.PHONY: eco-function-passing-design revc-function-passing-design revd-function-passing-design
eco-function-passing-design revc-function-passing-design revd-function-passing-design: %-function-passing-design:
	$(MAKE) --no-print-directory $*-source
	mkdir -p build/$*/function-passing
	python3 scripts/passing_runs.py build/$*/src/design.json signoff/pending \
	    $(call revision_config,$*) > build/$*/function-passing/design.json
