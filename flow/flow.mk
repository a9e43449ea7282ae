# ============================================================================
# flow.mk : layout stages from floorplan to detailed route
# ============================================================================

RESULTS_DIR ?= $(BUILD)
REPORTS_DIR ?= $(RESULTS_DIR)/reports
LOG_DIR     ?= $(RESULTS_DIR)/logs
NETLIST     ?= $(BUILD)/synth.v
SDC_FILE    ?= constraints/tsu_func.sdc
SHIFT_SDC   ?= constraints/tsu_shift.sdc
OPENROAD    ?= openroad
CONVERT     ?= convert

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF          := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
KIT_MACRO_LEF   := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LEF       := $(RESULTS_DIR)/macros/fakeregfile_128x64.lef
ADDITIONAL_LEFS := $(MACRO_LEF)

# Slow corner only until the tree is built, then the fast corner for hold
# and the typical one for clock slew. RVT is read for the clock gate cells
# alone. The macro view is typical only, read in every corner, and it comes
# last because it is in ns.
LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
LAYOUT_VT := LVT SLVT

corner_libs = $(foreach vt,$(LAYOUT_VT), \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
              $(LIB_DIR)/fakeregfile_128x64.lib

LIB_FILES         := $(call corner_libs,SS)
SLOW_LIB_FILES    := $(LIB_FILES)
FAST_LIB_FILES    := $(call corner_libs,FF)
TYPICAL_LIB_FILES := $(call corner_libs,TT)

DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* \
                  *xp*_ASAP7_75t_* *_ASAP7_75t_R SDFL*_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die 1.5:1, long edges west and east, core 3042 sites by 920 rows
DIE_WIDTH        := 168.588
DIE_HEIGHT       := 252.720
CORE_MARGIN      := 2.16

# Strips from the core's west edge (um)
WEST_STRIP       := 38.88
LANE_PITCH       := 12.4
CONTEXT_X        := 24.3
MACRO_HALO       := 0.54
CHANNEL_DENSITY  := 40
CHANNEL_MOUTH    := 6

PLACE_SITE       := asap7sc7p5t
TAP_CELL_NAME    := TAPCELL_ASAP7_75t_L
TAP_DISTANCE     := 25

# M1 holds the cell pins and rails, so the router reaches pins from M2
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# Shares of each edge that its pins spread over: the middle of the west
# and east edges, the west part of the north and south edges
BUS_SPAN         := 0.5
NORTH_SPAN       := 0.4
SOUTH_SPAN       := 0.2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

PDN_RAIL_WIDTH        := 0.018
PDN_M9_WIDTH          := 0.98
PDN_M9_PER_LANE       := 4
PDN_M9_SPACING        := 0.57
PDN_M9_CHANNEL_OFFSET := 1.1
PDN_M8_WIDTH          := 0.32
PDN_M8_ROWS           := 6
PDN_M5_WIDTH          := 0.12
PDN_M5_PITCH          := 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

SCAN_CHAINS      := 8
SCAN_CORE_CHAINS := 7
SCAN_ORDER       ?= location

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_DENSITY    := 0.64

# Spare groups and the flops that place each one: the held flags, the
# release logic and the register block
SPARE_ANCHORS    := hold   u_back.u_hold.held_flag* \
                    launch u_back.u_launch.release* \
                    regs   u_regs.*

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

MACRO_MASTER      := fakeregfile_128x64
MACRO_CLOCK_PINS  := rclk wclk
MACRO_CLOCK       := clk

CTS_WIRE_LAYER    := M5
CTS_ROOT_BUFFER   := BUFx12f_ASAP7_75t_L
CTS_BUFFERS       := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# The skew bound covers the spread over all registers together with the
# builder's own reserve for routing, about 45 ps. Below that the builder
# buys skew with buffers: at 30 ps one placement took 901 clock buffers for
# a tree skew of 15 ps, and 55 ps took 628 for 20 ps. The port registers'
# 35 ps from their mean is checked at every corner. The slew aimed at the
# registers at the slow corner leaves room under the constraints'
# clock-path limit there and under the 60 ps that sign-off allows at the
# typical corner (ps).
CTS_MAX_SKEW      := 55
CTS_MAX_SLEW      := 50
CLOCK_SLEW_LIMIT  := 60

HOLD_MARGIN       := 5
SETUP_MARGIN      := 5
HOLD_DELAY_CELLS  := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

MIN_CLOCK_LAYER         := M4

# Share of each layer's tracks held back from global routing. M6 is the
# only horizontal layer over the macros, where the west strip's buses cross
# the context column and the macro straps' via stacks already take about 40%
# of its tracks. It carries no cell pins, so none of it is held back.
ROUTE_LAYER_ADJUSTMENTS := M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0 M7 0.25

# Each gap takes a filler of its neighbours' threshold voltage
FILL_CELLS              := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
                           FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

export RESULTS_DIR REPORTS_DIR LOG_DIR NETLIST SDC_FILE
export PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES DONT_USE_CELLS
export SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES
export DIE_WIDTH DIE_HEIGHT CORE_MARGIN WEST_STRIP LANE_PITCH CONTEXT_X MACRO_HALO
export CHANNEL_DENSITY CHANNEL_MOUTH PLACE_SITE TAP_CELL_NAME TAP_DISTANCE
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER BUS_SPAN NORTH_SPAN SOUTH_SPAN
export PDN_RAIL_WIDTH PDN_M9_WIDTH PDN_M9_PER_LANE PDN_M9_SPACING PDN_M9_CHANNEL_OFFSET
export PDN_M8_WIDTH PDN_M8_ROWS PDN_M5_WIDTH PDN_M5_PITCH
export SCAN_CHAINS SCAN_CORE_CHAINS SCAN_ORDER PLACE_DENSITY SPARE_ANCHORS
export MACRO_MASTER MACRO_CLOCK_PINS MACRO_CLOCK
export CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_MAX_SLEW CLOCK_SLEW_LIMIT
export HOLD_MARGIN SETUP_MARGIN HOLD_DELAY_CELLS MIN_CLOCK_LAYER ROUTE_LAYER_ADJUSTMENTS FILL_CELLS

STAMP_DIR := $(RESULTS_DIR)/stamps

# ----------------------------------------------------------------------------
# Macro view
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,$(STAMP_DIR)/macro_view,$(KIT_MACRO_LEF) flow/macro_view.py))

$(MACRO_LEF): $(STAMP_DIR)/macro_view.sha
	mkdir -p $(@D)
	python3 flow/macro_view.py $(KIT_MACRO_LEF) $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

FLOW_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/flow.mk
STAGE_REPORTS := flow/clock_reports.tcl flow/reports.tcl

# Every stage reads its settings from here and the libraries from setup.tcl
STAGE_SETTINGS := flow/flow.mk flow/setup.tcl

$(eval $(call content_stamp,$(STAMP_DIR)/floorplan,$(NETLIST) $(SDC_FILE) $(MACRO_LEF) $(FLOW_SCRIPTS)))
$(eval $(call content_stamp,$(STAMP_DIR)/place,$(RESULTS_DIR)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl \
                                  flow/spares.tcl $(STAGE_REPORTS) $(STAGE_SETTINGS)))
$(eval $(call content_stamp,$(STAMP_DIR)/cts,$(RESULTS_DIR)/3_place.odb flow/cts.tcl $(STAGE_REPORTS) $(STAGE_SETTINGS)))
$(eval $(call content_stamp,$(STAMP_DIR)/groute,$(RESULTS_DIR)/4_cts.odb flow/groute.tcl $(STAGE_REPORTS) $(STAGE_SETTINGS)))
$(eval $(call content_stamp,$(STAMP_DIR)/route,$(RESULTS_DIR)/5_groute.odb flow/route.tcl $(STAGE_REPORTS) $(STAGE_SETTINGS)))

.PHONY: floorplan place cts groute route layout-picture check-floorplan

floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(PNR) flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/2_floorplan.log; exit 1; }

place: $(RESULTS_DIR)/3_place.odb

$(RESULTS_DIR)/3_place.odb: $(STAMP_DIR)/place.sha
	$(PNR) flow/place.tcl > $(LOG_DIR)/3_place.log 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/3_place.log; exit 1; }
	cat $(REPORTS_DIR)/3_place_summary.txt

cts: $(RESULTS_DIR)/4_cts.odb

$(RESULTS_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha
	$(PNR) flow/cts.tcl > $(LOG_DIR)/4_cts.log 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/4_cts.log; exit 1; }
	cat $(REPORTS_DIR)/4_cts_summary.txt $(REPORTS_DIR)/4_cts_clock.txt

groute: $(RESULTS_DIR)/5_groute.odb

$(RESULTS_DIR)/5_groute.odb: $(STAMP_DIR)/groute.sha
	$(PNR) flow/groute.tcl > $(LOG_DIR)/5_groute.log 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/5_groute.log; exit 1; }
	cat $(REPORTS_DIR)/5_groute_summary.txt $(REPORTS_DIR)/5_groute_clock.txt

# A route with violations keeps its DEF and reports for inspection, but not
# its database, so that the stage runs again
route: $(RESULTS_DIR)/6_route.odb

$(RESULTS_DIR)/6_route.odb: $(STAMP_DIR)/route.sha
	$(PNR) flow/route.tcl > $(LOG_DIR)/6_route.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(LOG_DIR)/6_route.log; exit 1; }
	cat $(REPORTS_DIR)/6_route_summary.txt $(REPORTS_DIR)/6_route_clock.txt

# The route stage writes these beside its database, the parasitics only on a
# clean route
$(RESULTS_DIR)/6_route.def $(RESULTS_DIR)/6_route.v $(RESULTS_DIR)/6_route.spef: $(RESULTS_DIR)/6_route.odb ;

# ----------------------------------------------------------------------------
# Final stage and GDS
# ----------------------------------------------------------------------------

KLAYOUT_PYTHON  ?= $(PYTHON_EXE)
CELL_GDS        := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LAYER_MAP   := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The kit has no layout of the RAM macro, which sign-off takes as a black box
GDS_BLACK_BOXES := $(MACRO_MASTER)

export CELL_GDS GDS_LAYER_MAP GDS_BLACK_BOXES

FINAL_FILES := $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v

$(eval $(call content_stamp,$(STAMP_DIR)/final,$(RESULTS_DIR)/6_route.odb $(RESULTS_DIR)/6_route.def \
                                  $(RESULTS_DIR)/6_route.v))
$(eval $(call content_stamp,$(STAMP_DIR)/gds,$(RESULTS_DIR)/6_final.def $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
                                  $(CELL_GDS) $(GDS_LAYER_MAP) flow/gds.py))

.PHONY: final

final: $(FINAL_FILES) $(RESULTS_DIR)/6_final.gds

# The routed stage is final as it stands
$(FINAL_FILES) &: $(STAMP_DIR)/final.sha
	cp $(RESULTS_DIR)/6_route.odb $(RESULTS_DIR)/6_final.odb
	cp $(RESULTS_DIR)/6_route.def $(RESULTS_DIR)/6_final.def
	cp $(RESULTS_DIR)/6_route.v   $(RESULTS_DIR)/6_final.v

$(RESULTS_DIR)/6_final.gds: $(STAMP_DIR)/gds.sha
	mkdir -p $(LOG_DIR)
	$(KLAYOUT_PYTHON) flow/gds.py $(RESULTS_DIR)/6_final.def $@ > $(LOG_DIR)/6_final_gds.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/6_final_gds.log; exit 1; }
	cat $(LOG_DIR)/6_final_gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR    := $(RESULTS_DIR)/views
VIEWS_SDC    := $(VIEWS_DIR)/$(TOP)_func.sdc
VIEWS_SHIFT  := $(VIEWS_DIR)/$(TOP)_shift.sdc
VIEWS_SPEF   := $(RESULTS_DIR)/6_route.spef
VIEW_CORNERS := slow fast typical
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)

$(eval $(call content_stamp,$(STAMP_DIR)/views_sdc,$(SDC_FILE) $(SHIFT_SDC)))
$(eval $(call content_stamp,$(STAMP_DIR)/views_spef,$(VIEWS_SPEF)))
$(eval $(call content_stamp,$(STAMP_DIR)/views,$(RESULTS_DIR)/6_final.odb $(VIEWS_SPEF) $(VIEWS_SDC) \
                                  flow/views.tcl flow/setup.tcl))

.PHONY: views

views: $(VIEW_LIBS) $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(VIEWS_SDC) $(VIEWS_SHIFT)

# The timing models leave the input drivers to the top level, so they are
# written from a copy of the constraints with set_driving_cell commented out.
# Both modes' constraints are handed off so.
$(VIEWS_SDC) $(VIEWS_SHIFT) &: $(STAMP_DIR)/views_sdc.sha
	mkdir -p $(@D)
	sed 's/^set_driving_cell/# &/' $(SDC_FILE) > $(VIEWS_SDC)
	sed 's/^set_driving_cell/# &/' $(SHIFT_SDC) > $(VIEWS_SHIFT)
	@if grep -n '^[^#]*set_driving_cell' $(VIEWS_SDC) $(VIEWS_SHIFT); then rm $(VIEWS_SDC) $(VIEWS_SHIFT); echo "driving cell left in a views copy"; exit 1; fi

$(VIEWS_DIR)/$(TOP).spef: $(STAMP_DIR)/views_spef.sha
	mkdir -p $(@D)
	cp $(VIEWS_SPEF) $@

view_session = VIEW_CORNER=$(1) VIEW_ABSTRACT=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SPEF=$(VIEWS_SPEF) \
               SDC_FILE=$(VIEWS_SDC) $(PNR) flow/views.tcl > $(LOG_DIR)/views_$(1).log 2>&1 \
               || { tail -n 30 $(LOG_DIR)/views_$(1).log; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.lib: $(STAMP_DIR)/views.sha
	mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(call view_session,$*,0)

# The typical session also writes the abstract and the netlist
$(VIEWS_DIR)/$(TOP)_typical.lib $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(STAMP_DIR)/views.sha
	mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(call view_session,typical,1)

# ----------------------------------------------------------------------------
# Power feed points
# ----------------------------------------------------------------------------

# Sign-off's drop analysis is fed at the chip's bumps. The committed list
# in signoff/ is this file, and sign-off compares the two.
.PHONY: power-sources
power-sources: $(RESULTS_DIR)/power_sources.toml

$(RESULTS_DIR)/power_sources.toml: $(RESULTS_DIR)/2_floorplan.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(RESULTS_DIR)/2_floorplan.def --output $@

# ----------------------------------------------------------------------------
# Clock tree slew on the final layout
# ----------------------------------------------------------------------------

# Slew at every pin of the clock trees, read in each mode at each corner
# with the extracted parasitics, and judged against the mode's constraints
CLOCK_MODES        := func shift
CLOCK_SLEW_REPORTS := $(foreach mode,$(CLOCK_MODES),$(REPORTS_DIR)/6_final_clock_slew_$(mode).txt)

$(foreach mode,$(CLOCK_MODES),$(eval $(call content_stamp,$(STAMP_DIR)/clock_slew_$(mode), \
    $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_route.spef constraints/tsu_$(mode).sdc \
    flow/setup.tcl flow/clock_reports.tcl flow/clock_slew.tcl)))

$(REPORTS_DIR)/6_final_clock_slew_%.txt: $(STAMP_DIR)/clock_slew_%.sha
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	SDC_FILE=constraints/tsu_$*.sdc CLOCK_SLEW_MODE=$* CLOCK_SLEW_SPEF=$(RESULTS_DIR)/6_route.spef \
	CLOCK_SLEW_REPORT=$@ $(PNR) flow/clock_slew.tcl > $(LOG_DIR)/clock_slew_$*.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(LOG_DIR)/clock_slew_$*.log; exit 1; }

.PHONY: clock-check
clock-check: $(CLOCK_SLEW_REPORTS)
	python3 scripts/check_clocks.py $(REPORTS_DIR)/6_route_clock.txt \
	    --config signoff/tsu.toml --slew $(CLOCK_SLEW_REPORTS)

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

CHECK_DB ?= $(RESULTS_DIR)/3_place.odb

check-floorplan: $(CHECK_DB)
	mkdir -p $(LOG_DIR)
	CHECK_DB=$(CHECK_DB) $(PNR) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL)" $(LOG_DIR)/check_floorplan.log; \
	    tail -n 1 $(LOG_DIR)/check_floorplan.log; exit $$status

# The picture is drawn from a DEF, because the open tool reads no
# database of the router's, and cut to 16 colours to stay small
PICTURE_DEF ?= $(RESULTS_DIR)/6_final.def

layout-picture: $(PICTURE_DEF)
	mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=$(LOG_DIR)/layout_full.png \
	    $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/picture.log; exit 1; }
	$(CONVERT) $(LOG_DIR)/layout_full.png -colors 16 runs/layout.png

# The README's floorplan picture and the integration notes' pin table come
# from the final DEF
.PHONY: floorplan-picture pin-map

floorplan-picture: $(RESULTS_DIR)/6_final.def
	mkdir -p $(LOG_DIR)
	python3 scripts/floorplan_picture.py $< $(LOG_DIR)/floorplan.svg
	$(CONVERT) -density 72 $(LOG_DIR)/floorplan.svg -resize 600x -colors 32 \
	    -define png:exclude-chunks=date,time \
	    -set comment "Generated by scripts/floorplan_picture.py from the final DEF" doc/floorplan.png

pin-map: $(RESULTS_DIR)/6_final.def
	python3 scripts/pin_map.py $< doc/pin_map.rst

# The views read once in a fresh session, as the top level reads them,
# with the block in a wrapper of its own for clock-to-output and input
# windows at each corner
.PHONY: views-read
views-read: views
	mkdir -p $(LOG_DIR)
	VIEWS_DIR=$(VIEWS_DIR) TECH_LEF=$(TECH_LEF) VIEWS_READ_TOP=$(LOG_DIR)/views_read_top.v \
	    $(PNR) flow/views_read.tcl > $(LOG_DIR)/views_read.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/views_read.log; exit 1; }
	grep -E "^(lef|liberty|output|input) " $(LOG_DIR)/views_read.log

# ----------------------------------------------------------------------------
# Power at a stage
# ----------------------------------------------------------------------------

# Typical power of one stage's database with a workload's activity. The
# stage is read as it stands and never rebuilt from here, so that a layout
# can be weighed without running it again.
POWER_STAGE    ?= 5_groute
POWER_ACTIVITY ?= $(RESULTS_DIR)/activity/activity.tcl

# Spare flops hold the tied-low value of their data input
ACTIVITY_HELD  := spare_*=0

.PHONY: power-report
power-report:
	@test -f $(RESULTS_DIR)/$(POWER_STAGE).odb || { echo "no database $(RESULTS_DIR)/$(POWER_STAGE).odb"; exit 1; }
	@test -f $(POWER_ACTIVITY) || { echo "no activity file $(POWER_ACTIVITY)"; exit 1; }
	@test $(POWER_STAGE) != 6_final || test -f $(RESULTS_DIR)/6_route.spef \
	    || { echo "no parasitics $(RESULTS_DIR)/6_route.spef"; exit 1; }
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(POWER_ACTIVITY) $(PNR) flow/power.tcl \
	    > $(LOG_DIR)/$(POWER_STAGE)_power.log 2>&1 \
	    || { rm -f $(REPORTS_DIR)/$(POWER_STAGE)_power.txt; tail -n 30 $(LOG_DIR)/$(POWER_STAGE)_power.log; exit 1; }
	sed -n '1,/^total /p; /^Power by group/,/^total /p' $(REPORTS_DIR)/$(POWER_STAGE)_power.txt
