# Final database, layout and hand-off views

FINAL_DB := $(BUILD_DIR)/8_final.odb
FINAL_DEF := $(BUILD_DIR)/8_final.def
FINAL_GDS := $(BUILD_DIR)/final.gds
VIEWS_DIR := $(BUILD_DIR)/views
KIT_DIR := $(FLOW_HOME)/platforms/asap7
MACROS := fakeram_256x128 fakeregfile_64x64
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(VIEWS_DIR)/txc_top.lef $(VIEWS_DIR)/txc_top.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/txc_top_$(corner).lib $(VIEWS_DIR)/txc_top_$(corner).spef) \
  $(VIEWS_DIR)/txc_func.sdc $(VIEWS_DIR)/txc_shift.sdc

.PHONY: final gds views

# Filler and decap cells
$(STAMP_DIR)/final.sum: $(TRIM_DB) FORCE
	$(call update_stamp,$@,$(TRIM_DB) $(FLOW_COMMON) flow/final.tcl,)

$(FINAL_DB): $(STAMP_DIR)/final.sum
	$(call run_logged,$(LOG_DIR)/8_final.log,$(OPENROAD_RUN) flow/final.tcl)
	@cat $(REPORT_DIR)/final.rpt

$(FINAL_DEF): $(FINAL_DB)

final: $(FINAL_DB)

# Layout stream with the kit's cells
# The SRAM macros have no layout in the kit and are streamed as their outlines.
$(STAMP_DIR)/gds.sum: $(FINAL_DEF) FORCE
	$(call update_stamp,$@,$(FINAL_DEF) flow/gds.py,MACROS=$(MACROS))

$(FINAL_GDS): $(STAMP_DIR)/gds.sum
	$(call run_logged,$(LOG_DIR)/9_gds.log,$(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ \
	  $(foreach macro,$(MACROS),--macro-lef $(KIT_DIR)/lef/$(macro).lef --black-box $(macro)))
	@grep -E '^(DEF|black box|layout|wrote)' $(LOG_DIR)/9_gds.log

gds: $(FINAL_GDS)

# Hand-off views, one corner a session
$(STAMP_DIR)/views.sum: $(FINAL_DB) FORCE
	$(call update_stamp,$@,$(FINAL_DB) $(FLOW_COMMON) flow/views.tcl $(SDC_FILES),)

$(VIEWS_DIR)/txc_top.lef $(VIEWS_DIR)/txc_top.v &: $(STAMP_DIR)/views.sum
	$(call run_logged,$(LOG_DIR)/9_views_abstract.log,env VIEW=abstract $(OPENROAD_RUN) flow/views.tcl)

$(VIEWS_DIR)/txc_top_%.lib $(VIEWS_DIR)/txc_top_%.spef: $(STAMP_DIR)/views.sum
	$(call run_logged,$(LOG_DIR)/9_views_$*.log,env VIEW=corner CORNER=$* $(OPENROAD_RUN) flow/views.tcl)
	@grep -E 'set_driving_cell|RCX-0040' $(LOG_DIR)/9_views_$*.log

# Constraints of each mode as the tools read them
$(VIEWS_DIR)/txc_%.sdc: $(VIEWS_DIR)/txc_top_SS.spef $(STAMP_DIR)/views.sum
	$(call run_logged,$(LOG_DIR)/9_views_sdc_$*.log,env VIEW=sdc MODE=$* $(OPENROAD_RUN) flow/views.tcl)

views: $(FINAL_GDS) $(VIEW_FILES)
	@ls -l $(FINAL_GDS) $(VIEW_FILES)
