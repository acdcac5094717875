# Gate-level checks of the final netlist

GATESIM_DB ?= $(BUILD_DIR)/8_final.odb
GATESIM_DIR ?= $(BUILD_DIR)/gatesim
GATESIM_SCAN_REPORT ?= $(REPORT_DIR)/scan_chains.rpt
PYTHON_EXE ?= python3
GATESIM_ARGS = --db $(GATESIM_DB) --openroad $(OPENROAD) --threads $(THREADS)

.PHONY: scan-shift scan-shift-fault four-state four-state-fault

# Build the final database first when the checks read the flow's own
ifeq ($(GATESIM_DB),$(FINAL_DB))
scan-shift scan-shift-fault four-state four-state-fault: $(FINAL_DB)
endif

# Shift a random stream through every chain in shift mode
scan-shift:
	$(PYTHON_EXE) scripts/check_scan_shift $(GATESIM_ARGS) --report-dir $(REPORT_DIR) \
	  --work-dir $(GATESIM_DIR)/scan_shift --scan-report $(GATESIM_SCAN_REPORT)

# Watch the control outputs after reset in func mode, from unknown flops
FOUR_STATE_ID ?= 54584301
four-state:
	$(PYTHON_EXE) scripts/check_four_state $(GATESIM_ARGS) --id $(FOUR_STATE_ID) --report-dir $(REPORT_DIR) \
	  --work-dir $(GATESIM_DIR)/four_state

# Show each check failing on a netlist copy with a fault made at run time
# The fault runs write their verdicts under the work folder, so that they never replace the real ones.
# A fault run passes only when the check fails for the fault's reason.
define expect_gatesim_failure
@rm -f $(2)/own/*.txt
@if $(PYTHON_EXE) scripts/$(1) $(GATESIM_ARGS) --report-dir $(2) --work-dir $(2) $(3); then \
  echo "the check passed a netlist with a fault ($(3))"; exit 1; \
elif grep -qE '$(4)' $(2)/own/*.txt; then \
  echo "the check failed on the fault ($(3)), as it must"; \
else \
  echo "the check failed ($(3)), but not for the fault's reason"; exit 1; \
fi
endef

scan-shift-fault:
	$(call expect_gatesim_failure,check_scan_shift,$(GATESIM_DIR)/scan_shift_cross,--fault cross,chain 1 starts at scan_in\[2\])
	$(call expect_gatesim_failure,check_scan_shift,$(GATESIM_DIR)/scan_shift_order,--fault order --scan-report $(GATESIM_SCAN_REPORT),chains fail to shift)

four-state-fault:
	$(call expect_gatesim_failure,check_four_state,$(GATESIM_DIR)/four_state_fault,--fault,pair_valid[^;]*unknown after reset)
