# ============================================================================
# revc.mk : testbench of revision C
# ============================================================================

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
