# ============================================================================
# Makefile : Tabora-TSU build, flow and sign-off
# ============================================================================

TOP      := tsu
BUILD    := build/$(TOP)
THREADS  ?= 8

RTL := rtl/tsu.v \
       rtl/tsu_front.v rtl/tsu_rx.v rtl/tsu_ctx.v rtl/tsu_parse.v \
       rtl/tsu_back.v rtl/tsu_launch.v rtl/tsu_hold.v rtl/tsu_edit.v rtl/tsu_tx.v \
       rtl/tsu_regs.v \
       rtl/tsu_ram.v rtl/tsu_clock_gate.v rtl/tsu_sync.v rtl/tsu_reset_sync.v

MACRO_MODEL := rtl/macros/fakeregfile_128x64.v

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
include model/model.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci.sh
