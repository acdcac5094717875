# Clock tree and routing

CTS_DB := $(BUILD_DIR)/5_cts.odb
HOLD_DB := $(BUILD_DIR)/5_hold.odb
GRT_DB := $(BUILD_DIR)/6_grt.odb
ROUTED_DB := $(BUILD_DIR)/7_route.odb
CTS_CLOCK_REPORTS := $(foreach corner,SS TT FF,$(REPORT_DIR)/5_cts_clock_$(corner).rpt)
STAGE_REPORTS := flow/stage_reports.tcl

.PHONY: cts hold grt route

# Clock trees, then setup and hold repair
$(STAMP_DIR)/cts.sum: $(PLACED_DB) FORCE
	$(call update_stamp,$@,$(PLACED_DB) $(PNR_SETTINGS) $(STAGE_REPORTS) flow/cts.tcl constraints/txc_func.sdc,)

$(CTS_DB): $(STAMP_DIR)/cts.sum
	$(call run_logged,$(LOG_DIR)/5_cts.log,$(OPENROAD_RUN) flow/cts.tcl)
	@sed -n '1,/^$$/p' $(REPORT_DIR)/cts_timing.rpt

# Clock trees at each corner, one corner a session
$(REPORT_DIR)/5_cts_clock_%.rpt: $(CTS_DB) flow/clock_report.tcl
	$(call run_logged,$(LOG_DIR)/5_cts_clock_$*.log,env CORNER=$* STAGE=5_cts $(OPENROAD_RUN) flow/clock_report.tcl)
	@sed -n '1,/^$$/p' $@

cts: $(CTS_DB) $(CTS_CLOCK_REPORTS)

# Hold repair in shift mode
$(STAMP_DIR)/hold.sum: $(CTS_DB) FORCE
	$(call update_stamp,$@,$(CTS_DB) $(PNR_SETTINGS) $(STAGE_REPORTS) flow/hold.tcl constraints/txc_shift.sdc,)

$(HOLD_DB): $(STAMP_DIR)/hold.sum
	$(call run_logged,$(LOG_DIR)/5_hold.log,$(OPENROAD_RUN) flow/hold.tcl)
	@sed -n '1,/^$$/p' $(REPORT_DIR)/hold_shift.rpt

hold: $(HOLD_DB)

# Global routing, with timing repair in func mode, then hold repair in shift mode
# The stage's result is written only by its second session, so that a failed run never
# passes for a finished one.
$(STAMP_DIR)/grt.sum: $(HOLD_DB) FORCE
	$(call update_stamp,$@,$(HOLD_DB) $(PNR_SETTINGS) $(STAGE_REPORTS) flow/route.tcl flow/repair.tcl $(SDC_FILES),)

$(GRT_DB): $(STAMP_DIR)/grt.sum
	@rm -f $@ $(BUILD_DIR)/6_grt_func.odb
	$(call run_logged,$(LOG_DIR)/6_grt.log,env ROUTE_STEP=global $(OPENROAD_RUN) flow/route.tcl)
	@cat $(REPORT_DIR)/global_route.rpt
	@sed -n '1,/^$$/p' $(REPORT_DIR)/grt_timing.rpt
	$(call run_logged,$(LOG_DIR)/6_grt_shift.log,env ROUTE_STEP=shift $(OPENROAD_RUN) flow/route.tcl)
	@cat $(REPORT_DIR)/shift_route.rpt
	@sed -n '1,/^$$/p' $(REPORT_DIR)/grt_shift_timing.rpt

grt: $(GRT_DB)

# Detailed routing
# A round of the detailed router takes about half an hour on this block, so a trial run
# can stop after fewer rounds with its violations reported (make route ROUTE_ITERATIONS=1).
ROUTE_ITERATIONS ?= 24

$(STAMP_DIR)/route.sum: $(GRT_DB) FORCE
	$(call update_stamp,$@,$(GRT_DB) $(PNR_SETTINGS) flow/route.tcl,ROUTE_ITERATIONS=$(ROUTE_ITERATIONS))

$(ROUTED_DB): $(STAMP_DIR)/route.sum
	$(call run_logged,$(LOG_DIR)/7_route.log,env ROUTE_STEP=detail ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(ROUTE_RUN) flow/route.tcl)
	@cat $(REPORT_DIR)/detail_route.rpt

route: $(ROUTED_DB)
