# Floorplan, power grid and placement

FLOORPLAN_DB := $(BUILD_DIR)/2_floorplan.odb
PDN_DB := $(BUILD_DIR)/3_pdn.odb
PLACED_DEF := $(BUILD_DIR)/4_place.def
LAYOUT_PICTURE := $(REPORT_DIR)/layout.png
PNR_SETTINGS := $(FLOW_COMMON) flow/plan.tcl flow/levels/$(LEVEL).tcl
PYTHON_EXE ?= python3

.PHONY: floorplan pdn place picture check-floorplan-fault

# Floorplan
$(STAMP_DIR)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call update_stamp,$@,$(SYNTH_NETLIST) $(PNR_SETTINGS) flow/floorplan.tcl,)

$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan.sum
	$(call run_logged,$(LOG_DIR)/2_floorplan.log,$(OPENROAD_RUN) flow/floorplan.tcl)
	@cat $(REPORT_DIR)/floorplan.rpt

floorplan: $(FLOORPLAN_DB)

# Power grid
$(STAMP_DIR)/pdn.sum: $(FLOORPLAN_DB) FORCE
	$(call update_stamp,$@,$(FLOORPLAN_DB) $(PNR_SETTINGS) flow/pdn.tcl,)

$(PDN_DB): $(STAMP_DIR)/pdn.sum
	$(call run_logged,$(LOG_DIR)/3_pdn.log,$(OPENROAD_RUN) flow/pdn.tcl)

pdn: $(PDN_DB)

# Placement, scan stitching and the slow-corner report
$(STAMP_DIR)/place.sum: $(PDN_DB) FORCE
	$(call update_stamp,$@,$(PDN_DB) $(PNR_SETTINGS) flow/place.tcl flow/stage_reports.tcl constraints/txc_func.sdc,)

$(PLACED_DB): $(STAMP_DIR)/place.sum
	$(call run_logged,$(LOG_DIR)/4_place.log,$(OPENROAD_RUN) flow/place.tcl)
	@cat $(REPORT_DIR)/scan_chains.rpt
	@sed -n '2,/^$$/p' $(REPORT_DIR)/place_timing.rpt

$(PLACED_DEF): $(PLACED_DB)

place: $(PLACED_DB)

# Layout picture
$(LAYOUT_PICTURE): $(PLACED_DEF) flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(PLACED_DEF) $@

picture: $(LAYOUT_PICTURE)

# Show the floorplan check failing on a mirrored and moved macro
check-floorplan-fault: $(PLACED_DB)
	@if scripts/check_floorplan --flip-macro; then \
	  echo "the check passed a mirrored and moved macro"; exit 1; \
	else \
	  echo "the check failed on the mirrored and moved macro, as it must"; \
	fi
