# ============================================================================
# revc_views.mk : hand-off views of revision C
# ============================================================================

# Revision C's views are written from its own database, parasitics and
# patched constraints, one corner a session, as revision A's are
REVC_VIEWS_DIR   := $(REVC_BUILD)/views
REVC_VIEWS_SDC   := $(REVC_VIEWS_DIR)/$(TOP)_func.sdc
REVC_VIEWS_SHIFT := $(REVC_VIEWS_DIR)/$(TOP)_shift.sdc
REVC_VIEW_LIBS   := $(foreach corner,$(VIEW_CORNERS),$(REVC_VIEWS_DIR)/$(TOP)_$(corner).lib)

$(eval $(call content_stamp,$(REVC_STAMP_DIR)/views_sdc,$(REVC_SRC)/constraints/tsu_func.sdc \
                                  $(REVC_SRC)/constraints/tsu_shift.sdc))
$(eval $(call content_stamp,$(REVC_STAMP_DIR)/views,$(REVC_BUILD)/6_final.odb $(REVC_BUILD)/6_final.spef \
                                  $(REVC_VIEWS_SDC) flow/views.tcl flow/setup.tcl))

.PHONY: revc-views revc-views-read

revc-views: $(REVC_VIEW_LIBS) $(REVC_VIEWS_DIR)/$(TOP).lef $(REVC_VIEWS_DIR)/$(TOP).v \
            $(REVC_VIEWS_DIR)/$(TOP).spef $(REVC_VIEWS_SDC) $(REVC_VIEWS_SHIFT)

$(REVC_VIEWS_SDC) $(REVC_VIEWS_SHIFT) &: $(REVC_STAMP_DIR)/views_sdc.sha
	mkdir -p $(@D)
	sed 's/^set_driving_cell/# &/' $(REVC_SRC)/constraints/tsu_func.sdc > $(REVC_VIEWS_SDC)
	sed 's/^set_driving_cell/# &/' $(REVC_SRC)/constraints/tsu_shift.sdc > $(REVC_VIEWS_SHIFT)
	@if grep -n '^[^#]*set_driving_cell' $(REVC_VIEWS_SDC) $(REVC_VIEWS_SHIFT); then rm $(REVC_VIEWS_SDC) $(REVC_VIEWS_SHIFT); echo "driving cell left in a views copy"; exit 1; fi

$(REVC_VIEWS_DIR)/$(TOP).spef: $(REVC_BUILD)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

revc_view_session = VIEW_CORNER=$(1) VIEW_ABSTRACT=$(2) VIEWS_DIR=$(REVC_VIEWS_DIR) \
                    VIEWS_SPEF=$(REVC_BUILD)/6_final.spef RESULTS_DIR=$(REVC_BUILD) SDC_FILE=$(REVC_VIEWS_SDC) \
                    $(PNR) flow/views.tcl > $(REVC_LOGS)/views_$(1).log 2>&1 \
                    || { tail -n 30 $(REVC_LOGS)/views_$(1).log; exit 1; }

$(REVC_VIEWS_DIR)/$(TOP)_%.lib: $(REVC_STAMP_DIR)/views.sha
	mkdir -p $(REVC_VIEWS_DIR) $(REVC_LOGS)
	$(call revc_view_session,$*,0)

$(REVC_VIEWS_DIR)/$(TOP)_typical.lib $(REVC_VIEWS_DIR)/$(TOP).lef $(REVC_VIEWS_DIR)/$(TOP).v &: $(REVC_STAMP_DIR)/views.sha
	mkdir -p $(REVC_VIEWS_DIR) $(REVC_LOGS)
	$(call revc_view_session,typical,1)

revc-views-read: revc-views
	mkdir -p $(REVC_LOGS)
	VIEWS_DIR=$(REVC_VIEWS_DIR) TECH_LEF=$(TECH_LEF) VIEWS_READ_TOP=$(REVC_LOGS)/views_read_top.v \
	    $(PNR) flow/views_read.tcl > $(REVC_LOGS)/views_read.log 2>&1 \
	    || { tail -n 20 $(REVC_LOGS)/views_read.log; exit 1; }
	grep -E "^(lef|liberty|output|input) " $(REVC_LOGS)/views_read.log
