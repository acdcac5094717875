# Timing repair on the routed database

ECO_DB := $(BUILD_DIR)/7_eco.odb
ECO_REPAIRED_DB := $(BUILD_DIR)/7_eco_repaired.odb
# Only the shift repair step routes in detail, so only it takes the routing lock.
ECO_RUN = $(call run_logged,$(LOG_DIR)/7_eco_$(1).log,env ECO_STEP=$(1) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
  $(if $(filter repair_shift,$(1)),$(ROUTE_RUN),$(OPENROAD_RUN)) flow/eco.tcl)

.PHONY: eco

$(STAMP_DIR)/eco.sum: $(ROUTED_DB) FORCE
	$(call update_stamp,$@,$(ROUTED_DB) $(PNR_SETTINGS) $(STAGE_REPORTS) flow/eco.tcl flow/repair.tcl $(SDC_FILES),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS))

# Report the routed database, repair it in func and shift mode, route it, then report it again
# The detailed router's rounds follow ROUTE_ITERATIONS, as in detailed routing.
# The repaired database becomes the stage's result only once its report is written, so that
# a failed run never passes for a finished one.
$(ECO_DB): $(STAMP_DIR)/eco.sum
	@rm -f $@ $(ECO_REPAIRED_DB) $(BUILD_DIR)/7_eco_func.odb
	$(call ECO_RUN,before_func)
	$(call ECO_RUN,before_shift)
	$(call ECO_RUN,repair_func)
	$(call ECO_RUN,repair_shift)
	$(call ECO_RUN,after_func)
	$(call ECO_RUN,after_shift)
	@mv -f $(ECO_REPAIRED_DB) $@
	@cat $(REPORT_DIR)/eco.rpt

eco: $(ECO_DB)

# Threshold trim on the routed database
# The repair above routes every net again, which leaves a few small misses; the trim mends them
# by swapping cells to a faster threshold flavor, which needs no new wires (flow/trim.tcl).
# The trimmed database becomes the stage's result only once the shift report is written.
TRIM_DB := $(BUILD_DIR)/7_trim.odb
TRIM_SWAPPED_DB := $(BUILD_DIR)/7_trim_func.odb
TRIM_RUN = $(call run_logged,$(LOG_DIR)/7_trim_$(1).log,env TRIM_STEP=$(1) $(OPENROAD_RUN) flow/trim.tcl)

.PHONY: trim

$(STAMP_DIR)/trim.sum: $(ECO_DB) FORCE
	$(call update_stamp,$@,$(ECO_DB) $(BUILD_DIR)/7_eco.spef $(PNR_SETTINGS) $(STAGE_REPORTS) flow/trim.tcl $(SDC_FILES),)

$(TRIM_DB): $(STAMP_DIR)/trim.sum
	@rm -f $@ $(TRIM_SWAPPED_DB)
	$(call TRIM_RUN,func)
	$(call TRIM_RUN,shift)
	@mv -f $(TRIM_SWAPPED_DB) $@
	@cat $(REPORT_DIR)/trim.rpt

trim: $(TRIM_DB)
